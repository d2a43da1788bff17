.. ============================================================================
.. 01-synthesis-depth.rst  First synthesis and the port FIFO depth
.. ============================================================================

Run 01: first synthesis and the port FIFO depth
===============================================

The full RTL of commit c4834fe was synthesized with the project's flow
settings (ORFS, sky130hd, Yosys with read_slang) at the three port FIFO
depths that the requirements accept. The depth was passed as a top-level
parameter (VERILOG_TOP_PARAMS), and each netlist was counted by the sign-off
size check (``signoff run ... --only size``), which leaves buffers and ties
out of logic_cells. Standard-cell area is the Yosys area less the 2,094,777
um2 of the ten macros.

The counts are given below.

================  ===========  ===========  =========  ==================
PORT_FIFO_DEPTH   logic_cells  synth_cells  registers  cell area (um2)
================  ===========  ===========  =========  ==================
8                 43,815       46,997       12,946     510,888
16                51,122       55,197       15,066     591,860
32                65,110       70,773       19,234     751,257
================  ===========  ===========  =========  ==================

The rule of the specification takes the depth whose logic_cells come
nearest the planned 33,000 cells, which is 8. Commit c823653 sets it. All
three counts lie above the planned 33,000 because the leaf alignment added an
event list of 16 entries and a timeout to each input buffer and the
event_sequencer with its record table (together about 17,000 cells at the
unit level). The locked ceiling of 66,000 cells (99,000 with the size
check's factor of 1.5) is met at every depth. The planned size in the
specification now follows the measured count.

Not checked here: timing (judged at placement, run 02) and the bench on the
netlist (gatesim, not yet run).
