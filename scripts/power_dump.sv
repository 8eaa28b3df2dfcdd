// Bench wrapper that dumps the netlist's activity over a steady window of the idle or workload run
module power_dump;

  bleak_ssp_tb bench ();

  string test_name;
  string dump_file;
  int skip_cycles;
  int window_cycles;
  int cycles;
  realtime window_start;

  // Steady part of each run
  // The workload is steady from its first command until its four transfers are done (contexts 40h and 50h to 52h).
  logic command_seen = 1'b0;

  always @(posedge bench.clk_core)
    if (bench.cmdq_valid)
      command_seen <= 1'b1;

  function automatic logic steady();
    case (test_name)
      "idle": return bench.expect_idle_only[0] && bench.expect_idle_only[1];
      "workload": return command_seen && !(bench.ctx_state[8'h40] == bench.CTX_DONE && bench.ctx_state[8'h50] == bench.CTX_DONE
                                            && bench.ctx_state[8'h51] == bench.CTX_DONE
                                            && bench.ctx_state[8'h52] == bench.CTX_DONE);
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("dump=%s", dump_file)) dump_file = {test_name, ".vcd"};
    if (!$value$plusargs("skip=%d", skip_cycles)) skip_cycles = 200;
    if (!$value$plusargs("window=%d", window_cycles)) window_cycles = 2000;

    // Window
    do @(posedge bench.clk_core); while (!steady());
    repeat (skip_cycles) begin
      @(posedge bench.clk_core);
      if (!steady()) begin
        $display("POWER FAIL: the steady part of the %s run ended within the %0d cycles skipped", test_name, skip_cycles);
        $finish;
      end
    end

    // The dump starts here and the run stops at the end of the window, because Verilator ignores $dumpoff.
    window_start = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    for (cycles = 0; cycles < window_cycles && steady(); cycles++)
      @(posedge bench.clk_core);
    $display("POWER WINDOW %s %0d ns to %0d ns, %0d cycles", test_name, longint'(window_start), longint'($realtime), cycles);
    if (cycles < window_cycles)
      $display("POWER FAIL: the steady part of the %s run ended after %0d of %0d cycles", test_name, cycles, window_cycles);
    else if (bench.failures != 0)
      $display("POWER FAIL: %0d bench checks failed before the end of the window", bench.failures);
    else
      $display("POWER PASS");
    $finish;
  end

endmodule
