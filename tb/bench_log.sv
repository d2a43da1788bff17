// ==============================================================================
// bench_log.sv  Error count and messages of the testbench
// ==============================================================================

package bench_log_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  class bench_log;
    static int    errors       = 0;
    static int    shown_limit  = 40;
    static string current_test = "startup";
    static int    checks       = 0;

    static function void error(string text);
      errors++;
      if (errors <= shown_limit) $display("%12.3f ns  ERROR  [%s] %s", $realtime, current_test, text);
      if (errors == shown_limit) $display("%12.3f ns  further errors are counted only", $realtime);
    endfunction

    static function void note(string text);
      $display("%12.3f ns  %s", $realtime, text);
    endfunction

    static function void test(string name);
      current_test = name;
      $display("%12.3f ns  TEST %s", $realtime, name);
    endfunction

    // A named check passes when no error was raised since it began
    static function int begin_check(string name);
      $display("%12.3f ns  CHECK %s", $realtime, name);
      checks++;
      return errors;
    endfunction

    static function void end_check(string name, int errors_before);
      string verdict = "passed";
      if (errors != errors_before) verdict = "failed";
      $display("%12.3f ns  CHECK %s %s", $realtime, name, verdict);
    endfunction
  endclass

endpackage
