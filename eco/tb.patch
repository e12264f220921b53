--- a/tb/torino_acq_tb.sv
+++ b/tb/torino_acq_tb.sv
@@ -2426,6 +2426,275 @@
     ks_clear_as_search_begins();
   endtask
 
+  // WITHDRAWN WINDOW READS
+  // Read 1 is taken and an AXI reset of minimum length starts delay AXI
+  // cycles after its address edge. The next read is raised as the reset ends,
+  // so that its address is taken at R + 1. With two resets the second one
+  // follows read 2 in the same way and read 3 is taken at its R + 1. A fourth
+  // read follows the last one at once. In a drained case ABORT is written to
+  // a running r1 search just before read 1, which then waits for the aborted
+  // slots to drain. In an armed case a search stays armed throughout, so
+  // every read gets SLVERR.
+  localparam int WITHDRAWN_READS = 4;
+  localparam int ABORT_AFTER     = 400;   // core cycles after RUNNING, in the first window's compute phase
+
+  localparam int ENGINE_IDLE    = 0;
+  localparam int ENGINE_DRAINED = 1;
+  localparam int ENGINE_ARMED   = 2;
+
+  localparam int READ_ANSWERED    = 0;
+  localparam int READ_IN_DRAIN    = 1;
+  localparam int READ_AFTER_DRAIN = 2;
+
+  int withdrawn_entries [WITHDRAWN_READS] = '{1, 5, 7, 10};   // four different words of r1_first.hex
+  int idle_latency  = 0;
+  int drain_delay   = 0;
+  int earliest_hold = 0;
+
+  function automatic string response_name(input logic [1:0] response);
+    if (response === OKAY)
+      return "OKAY";
+    if (response === SLVERR)
+      return "SLVERR";
+    return $sformatf("%b", response);
+  endfunction
+
+  function automatic string engine_name(input int engine);
+    case (engine)
+      ENGINE_IDLE:    return "withdrawn reads, idle";
+      ENGINE_DRAINED: return "withdrawn reads, drained";
+      default:        return "withdrawn reads, armed";
+    endcase
+  endfunction
+
+  function automatic string case_name(input int engine, input int resets, input int first_delay,
+                                      input int second_delay);
+    case (resets)
+      0:       return {engine_name(engine), ", no reset"};
+      1:       return $sformatf("%s, one reset at delay %0d", engine_name(engine), first_delay);
+      default: return $sformatf("%s, two resets at delays %0d and %0d", engine_name(engine),
+                                first_delay, second_delay);
+    endcase
+  endfunction
+
+  // A drained read is taken as waiting for the drain when its reset holds
+  // the slave no later than drain_delay core cycles after the earliest hold
+  // that an idle read can meet. This is judged from the ports and may be one
+  // AXI cycle off.
+  task automatic withdrawn_case(input int engine, input int resets, input int first_delay,
+                                input int second_delay, output int first_state,
+                                output int first_latency, output int first_hold);
+    logic [63:0] entry         [WITHDRAWN_READS];
+    logic [31:0] expected      [WITHDRAWN_READS];
+    logic [31:0] data          [WITHDRAWN_READS];
+    logic [1:0]  response      [WITHDRAWN_READS];
+    bit          lost          [WITHDRAWN_READS];
+    bit          raised        [WITHDRAWN_READS];
+    int unsigned address_cycle [WITHDRAWN_READS];
+    int unsigned data_cycle    [WITHDRAWN_READS];
+    int unsigned held          [2];
+    int unsigned release_edge  [2];
+    int unsigned drain_end;
+    int unsigned requests;
+    int          ended = 0;
+    logic [1:0]  answer = engine == ENGINE_ARMED ? SLVERR : OKAY;
+    string       outcome = "";
+    string       what = case_name(engine, resets, first_delay, second_delay);
+
+    foreach (entry[r]) begin
+      entry[r] = first_words[withdrawn_entries[r]];
+      expected[r] = engine == ENGINE_ARMED ? 32'h0 : entry[r][31:0];
+      raised[r] = r <= resets || r == WITHDRAWN_READS - 1;
+      lost[r] = 0;
+      address_cycle[r] = 0;
+      data_cycle[r] = 0;
+    end
+
+    // ENGINE STATE
+    if (engine == ENGINE_DRAINED) begin
+      send_packet(R1);
+      program_case(R1);
+      write_reg(CTRL, START);
+      wait_status(RUNNING, RUNNING, 600, {what, ": search running"});
+      wait_cycles(ABORT_AFTER);
+      write_reg(CTRL, ABORT);
+    end else if (engine == ENGINE_ARMED) begin
+      // The slots are empty, so the armed search cannot begin.
+      write_reg(CTRL, START);
+      expect_status(ARMED | RUNNING | KS_SLOTS | STICKY, ARMED, {what, ": armed"}, 4);
+    end
+
+    // READS AGAINST THE RESETS
+    requests = u_axil.ar_count;
+    fork
+      for (int r = 0; r < WITHDRAWN_READS; r++) begin
+        int unsigned count = u_axil.ar_count;
+        if (raised[r]) begin
+          // A read answered before its reset leaves the next one to wait for that reset.
+          if (r > 0 && r <= resets && !lost[r - 1])
+            wait (ended >= r);
+          u_axil.read(entry[r][49:32], data[r], response[r], lost[r]);
+          if (u_axil.ar_count != count)
+            address_cycle[r] = u_axil.ar_cycle;
+          if (!lost[r])
+            data_cycle[r] = transfer_cycle[AXI_READ_DATA];
+        end
+      end
+      for (int r = 0; r < resets; r++) begin
+        wait (u_axil.ar_count >= requests + r + 1);
+        if (r > 0)
+          release_edge[r - 1] = axi_release;
+        repeat ((r == 0 ? first_delay : second_delay) + 1)
+          to_axi_drive_point();
+        axi_rst_n = 0;
+        repeat (AXI_RESET_MIN)
+          @(posedge axi_clk);
+        held[r] = axi_e0 + 2;
+        to_axi_drive_point();
+        axi_rst_n = 1;
+        ended++;
+      end
+    join
+    if (resets > 0)
+      release_edge[resets - 1] = axi_release;
+
+    // ANSWERS
+    drain_end = engine == ENGINE_DRAINED ? address_cycle[0] + earliest_hold + drain_delay : 0;
+    for (int r = 0; r < WITHDRAWN_READS; r++) begin
+      string name = $sformatf("read %0d", r + 1);
+      string where = "";
+      string whose = "";
+
+      if (!raised[r])
+        continue;
+      if (outcome != "")
+        outcome = {outcome, ", "};
+
+      if (r > 0 && r <= resets && address_cycle[r] != release_edge[r - 1] + 2)
+        fail($sformatf("%s: %s taken at cycle %0d, the case needs it at R + 1 of reset %0d, cycle %0d",
+                       what, name, address_cycle[r], r, release_edge[r - 1] + 2));
+
+      if (lost[r]) begin
+        if (engine == ENGINE_DRAINED)
+          where = held[r] <= drain_end ? " in the drain" : " after the drain";
+        outcome = {outcome, name, " lost", where};
+        if (r >= resets)
+          fail($sformatf("%s: %s lost with no reset after it", what, name));
+        continue;
+      end
+
+      outcome = {outcome, name, " ", response_name(response[r])};
+      if (response[r] !== answer || data[r] !== expected[r]) begin
+        for (int other = 0; other < WITHDRAWN_READS; other++)
+          if (other != r && raised[other] && data[r] === entry[other][31:0])
+            whose = $sformatf(" (the word of read %0d)", other + 1);
+        outcome = {outcome, " wrong"};
+        fail($sformatf("%s: %s of %h answered %s with %h (%0d)%s, expected %s with %h (%0d)",
+                       what, name, entry[r][49:32], response_name(response[r]), data[r],
+                       $signed(data[r]), whose, response_name(answer), expected[r],
+                       $signed(expected[r])));
+      end
+    end
+    $display("%s: %s", what, outcome);
+
+    first_latency = lost[0] ? 0 : int'(data_cycle[0]) - int'(address_cycle[0]);
+    first_hold = resets > 0 ? int'(held[0]) - int'(address_cycle[0]) : 0;
+    if (!lost[0])
+      first_state = READ_ANSWERED;
+    else if (engine == ENGINE_DRAINED && held[0] <= drain_end)
+      first_state = READ_IN_DRAIN;
+    else
+      first_state = READ_AFTER_DRAIN;
+
+    // ENGINE AFTERWARDS
+    if (engine == ENGINE_ARMED) begin
+      expect_status(ARMED | RUNNING | SNAP_FULL | CORE_RST | KS_SLOTS | STICKY, ARMED | SNAP_FULL,
+                    {what, ", still armed after the resets"}, 0);
+      write_reg(CTRL, ABORT);
+      check_window_first(1, {what, ", read after ABORT"});
+    end
+    expect_status(ARMED | RUNNING | SNAP_FULL | CORE_RST | KS_SLOTS | STICKY, SNAP_FULL,
+                  {what, ", engine idle afterwards"}, 0);
+  endtask
+
+  // Each sweep starts with read 1 withdrawn and ends with it answered.
+  task automatic withdrawn_sweep(input int engine, input int resets, input int second_delay,
+                                 input int last_delay);
+    int    states [3] = '{default: 0};
+    string name;
+
+    if (resets == 1)
+      name = {engine_name(engine), ", one reset"};
+    else
+      name = $sformatf("%s, two resets, the second at delay %0d", engine_name(engine), second_delay);
+
+    for (int delay = 0; delay <= last_delay; delay++) begin
+      int state;
+      int latency;
+      int hold;
+      withdrawn_case(engine, resets, delay, second_delay, state, latency, hold);
+      states[state]++;
+      if (engine == ENGINE_IDLE && resets == 1 && delay == 0)
+        earliest_hold = hold;
+      if (delay == 0 && state == READ_ANSWERED)
+        fail({name, ": read 1 answered at delay 0, so the sweep starts too late"});
+      if (delay == last_delay && state != READ_ANSWERED)
+        fail({name, ": read 1 withdrawn at the last delay, so the sweep ends too early"});
+    end
+
+    if (engine == ENGINE_DRAINED)
+      $display("%s, delays 0 to %0d: read 1 withdrawn %0d times in the drain and %0d times after it",
+               name, last_delay, states[READ_IN_DRAIN], states[READ_AFTER_DRAIN]);
+    else
+      $display("%s, delays 0 to %0d: read 1 withdrawn %0d times", name, last_delay,
+               states[READ_AFTER_DRAIN]);
+    if (engine == ENGINE_DRAINED && (states[READ_IN_DRAIN] == 0 || states[READ_AFTER_DRAIN] == 0))
+      fail({name, ": the sweep must withdraw read 1 both in the drain and after it"});
+  endtask
+
+  task automatic run_withdrawn_reads();
+    int state;
+    int latency;
+    int hold;
+
+    watchdog_limit = 150000;
+
+    // KNOWN WINDOW WORDS
+    program_case(R1);
+    fill_snapshot(R1);
+    send_packet(R1);
+    wait_capture(6000, "r1 snapshot");
+    wait_keystream(1000, "r1 packet");
+    wait_status(SNAP_FULL | KS_SLOTS, SNAP_FULL | slots(1), 200, "r1 snapshot and packet");
+    first_window("r1 cut short");
+
+    // UNDISTURBED READS
+    withdrawn_case(ENGINE_IDLE, 0, 0, 0, state, idle_latency, hold);
+    withdrawn_case(ENGINE_DRAINED, 0, 0, 0, state, latency, hold);
+    drain_delay = latency - idle_latency;
+    $display("withdrawn reads: a window read takes %0d core cycles idle and %0d right after ABORT",
+             idle_latency, latency);
+    if (drain_delay <= 2)
+      fail($sformatf("withdrawn reads: the read after ABORT took %0d core cycles, so no drained case is reached",
+                     latency));
+
+    // IDLE ENGINE
+    withdrawn_sweep(ENGINE_IDLE, 1, 0, idle_latency / 2);
+    for (int second_delay = 0; second_delay <= idle_latency / 2; second_delay++)
+      withdrawn_sweep(ENGINE_IDLE, 2, second_delay, idle_latency / 2);
+
+    // DRAINING SEARCH
+    withdrawn_sweep(ENGINE_DRAINED, 2, 0, latency / 2);
+    withdrawn_sweep(ENGINE_DRAINED, 1, 0, latency / 2);
+
+    // ARMED SEARCH
+    withdrawn_case(ENGINE_ARMED, 0, 0, 0, state, latency, hold);
+    withdrawn_sweep(ENGINE_ARMED, 1, 0, latency / 2);
+    withdrawn_sweep(ENGINE_ARMED, 2, 0, latency / 2);
+
+    check_window_first(WINDOW_READS, "first-window words after the withdrawn reads");
+  endtask
+
   // MAIN
   string       test = "";
   int unsigned seed = 1;
@@ -2456,6 +2725,7 @@
       "reset_edges":   run_reset_edges();
       "reset_packets": run_reset_packets();
       "collisions":    run_collisions();
+      "withdrawn_reads": run_withdrawn_reads();
       default:      fail({"unknown test ", test});
     endcase
     finish_run(test);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -253,8 +253,21 @@
                                                   and its first window as the model (arm_at_begin); ABORT and
                                                   then KS_CLEAR moved a core cycle a step across the begin of
                                                   an armed search (below)
+``+test=withdrawn_reads``         42,000   1.4 s  window reads withdrawn by one and by two minimum AXI resets,
+                                                  each reset moved an AXI cycle a step from the address of
+                                                  read 1: idle engine (one reset at 0 to 7 cycles, two resets
+                                                  on an 8 by 8 grid), during the drain after ABORT (0 to 19
+                                                  cycles, read 2 right after the first reset) and while armed
+                                                  (SLVERR, data 0); every answer against the known bank words
+                                                  and its response, the read after each reset taken at R + 1,
+                                                  no read lost, a fourth read at once and STATUS idle with no
+                                                  flag. On the 1.0 bridge read 3 gets the word of read 1
 ================================  =======  =====  ===========================================================
 
+The withdrawn_reads run belongs to release 1.1 (ECO 1). Its time is that of
+the sign-off build of the 1.1 bench on a loaded machine, where the ten runs
+took 39.0 s of CPU together.
+
 Every run has a watchdog on the core cycle count, set 20% to 60% above its
 normal length, and stops at its twentieth failure.
 
