.. ============================================================================
.. 23-shift-exceptions.rst  Scan shift with changing functional inputs
.. ============================================================================

Run 23: scan shift with changing functional inputs
==================================================

The shift-mode constraints, in their section "Functional clock domain
crossings", set two exceptions inside clk_scan. The D pins of the first
stages (``*first_stage*/D``) keep the crossing bound with no hold check, and
so do the paths from the held registers (``held_clock_pins clk_scan``) to D
pins and clock gate enables. Both rest on one reason. SCE selects SCD in
shift mode, so the D paths carry no data while the chains shift.

The scan shift bench now asserts that reason. While the chains shift, every
functional input (tdc_data, tdc_valid, link_data, link_valid, tx_suspend,
reg_req, reg_write, reg_addr and reg_wdata) flips a random, nonzero set of
its bits at each falling edge of the shift clock, from a fixed seed of 23.
A single-bit input therefore toggles on every cycle. The check is unchanged.
Each chain must return exactly the pattern shifted in, and resets, scan_en
and test_mode are held as before. Before this change the inputs were held at
zero, which left the reason untested.

Placed netlist
--------------

The placed database of a make signoff of commit 93941c0 from a fresh
clone (3_place.odb, the same flow as release 1.0) was traced and shifted as
``make scan-shift`` does it, with the output in a scratch folder ``$out``
outside the repository:

::

  DATABASE=.../base/3_place.odb OUT=$out/placed \
      openroad -no_init -threads 4 -exit tests/scan/trace.tcl
  tests/scan/run.sh $out/placed/stitched.v $out/placed/chains.txt

The trace found 8 chains of 1,618 registers. The shift passed:

::

  chain 7: 1618 registers, 0 mismatches
  SCAN SHIFT PASS: 8 chains, 4902 cycles at 20 MHz

The trace took 1.7 s and the simulation 226 s, with three other simulations
running beside it. The previous bench, with the inputs at zero, also passed
on the same netlist in 218 s.

Bad input
---------

Register u_register_port.u_acknowledge_sync/first_stage was chosen. It is a
scan flop on chain 0 in clk_cfg, and its D pin comes from
u_register_port.acknowledge_level in clk_bc. A copy of the stitched netlist
was made with its SCE tied low, and a second copy with its SCE driven by
``scan_en & ~reg_req``. The second copy stands for a functional input that
reaches the selection of SCD. Each copy was shifted with the new bench and
with the previous one, from a checkout of commit 93941c0:

::

  reg='u_register_port.u_acknowledge_sync/first_stage$_DFF_PN0_'
  for bad in low input; do mkdir -p $out/bad-$bad/changing $out/bad-$bad/held; done
  python3 tie_sce.py $out/placed/stitched.v $out/bad-low/changing/stitched.v "$reg" "1'b0"
  python3 tie_sce.py $out/placed/stitched.v $out/bad-input/changing/stitched.v "$reg" "scan_en & ~reg_req"
  for bad in low input; do cp $out/bad-$bad/changing/stitched.v $out/bad-$bad/held/; done
  tests/scan/run.sh $out/bad-low/changing/stitched.v $out/placed/chains.txt
  tests/scan/run.sh $out/bad-input/changing/stitched.v $out/placed/chains.txt
  # in the checkout of 93941c0
  tests/scan/run.sh $out/bad-low/held/stitched.v $out/placed/chains.txt
  tests/scan/run.sh $out/bad-input/held/stitched.v $out/placed/chains.txt

tie_sce.py replaces the SCE connection of one instance and nothing else:

::

  import re, sys
  source, target, name, connection = sys.argv[1:]
  text = open(source).read()
  start = text.index('\\' + name + ' ')
  end = text.index(';', start)
  cell, count = re.subn(r'\.SCE\([^)]*\)', '.SCE(' + connection + ')', text[start:end])
  assert count == 1
  open(target, 'w').write(text[:start] + cell + text[end:])

============================  ===================================  ===================================
Bad input                     Changing inputs                      Inputs at zero
============================  ===================================  ===================================
SCE tied low                  FAIL, chain 0 with 1,332 mismatches  FAIL, chain 0 with 1,332 mismatches
SCE from scan_en & ~reg_req   FAIL, chain 0 with 514 mismatches    PASS
============================  ===================================  ===================================

Both failures end in the same verdict line:

::

  SCAN SHIFT FAIL: 1 of 8 chains, 4902 cycles at 20 MHz

The register tied low fails the same way with either bench, so that failure
does not come from the changing inputs. Its D pin is driven by
u_register_port.acknowledge_level, a scan register that carries chain data
in this mode. No first stage differs in this respect. The D cones were traced
in the placed database through combinational cells to the first register or
port. Of the 101 first stages, all scan flops on the chains, 94 take D from
a single register and 7 from reset ports, which stay high. None has a
functional input in its D cone, so no first stage tied low can fail because
of the inputs. What the changing inputs add is shown by the second copy. A
functional input that reaches SCE goes unseen with the inputs at zero and
fails here.

Not checked
-----------

The held-register exception had no bad input of its own, and no clock gate
enable was disturbed. The cell models run with unit delay and no clock skew,
so the run shows which pin is selected and says nothing about the hold
checks that the exceptions remove. Only seed 23 was run, and the inputs were
never driven to X. The final netlist was not shifted with the new bench.
