// Run control and verdict

  // The bench declares FAIL_CYCLE, the name of the count that its failure
  // lines give, ahead of this file.

  string test_name;
  string case_dir;
  int seed;
  bit trace;
  int errors = 0;
  int checks = 0;
  longint smp_edges;
  longint cycle_limit;

  // report a mismatch
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s %0d: %s", FAIL_CYCLE, smp_edges, message);
    $error("%s", message);
  endfunction

  // read the run's options and seed the random numbers
  function automatic void read_run_options();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    cycle_limit = 200000;
  endfunction

  // end a run that has gone past its cycle limit
  function automatic void check_watchdog();
    if (smp_edges > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      $finish;
    end
  endfunction

  // print the verdict line and end the run
  function automatic void finish_verdict();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction
