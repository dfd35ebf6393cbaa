--- a/tb/uoc_top_tb.sv
+++ b/tb/uoc_top_tb.sv
@@ -157,6 +157,9 @@
   int failures;
 
   // CLOCKS
+  // While clk_hold is set clk stays low from its next falling edge, and it starts again on the same grid.
+  logic clk_hold;
+
   initial begin
     clk = 1'b0;
     if (!$value$plusargs("period_ns=%f", period_ns)) begin
@@ -165,19 +168,27 @@
     high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
     forever begin
       #(period_ns - high_ns);
-      clk = 1'b1;
+      if (!clk_hold) begin
+        clk = 1'b1;
+      end
       #(high_ns);
       clk = 1'b0;
     end
   end
 
-  // The test clock runs at 25 MHz with a phase unrelated to clk.
+  // The test clock runs at 25 MHz with a phase unrelated to clk. While tck_hold is set it stops low after its
+  // next falling edge, and it starts again on the same 20 ns grid. While tck_manual is set a task drives it.
+  logic tck_hold;
+  logic tck_manual;
+
   initial begin
     tck = 1'b0;
     #13.7;
     forever begin
       #20.0;
-      tck = ~tck;
+      if (!tck_manual && (tck || !tck_hold)) begin
+        tck = ~tck;
+      end
     end
   end
 
@@ -901,6 +912,793 @@
     tap_resync();
   endtask
 
+  // PORTS AFTER THE REPLAY
+  // one clk cycle, sampled where the rows are checked
+  task automatic next_cycle();
+    @(posedge clk);
+    cycle++;
+    #(period_ns * 0.8);
+  endtask
+
+  task automatic drive_idle();
+    stim_t idle;
+    idle = '0;
+    idle.rst_n = 1'b1;
+    drive(idle);
+  endtask
+
+  // MBIST START WITH TCK STOPPED IN UPDATE-DR
+  localparam int START_EDGE = 3;             // rising clk edges after the load; the run starts in the next cycle
+  localparam int STOPPED_TCK_CYCLES = 2000;
+
+  // one bit into the selected data register, with tck stopped low after the falling edge in Update-DR
+  task automatic tap_dr_stop_in_update(input logic data_in);
+    logic out_bit;
+    tap_step(1'b1, 1'b0, out_bit);
+    tap_step(1'b0, 1'b0, out_bit);
+    tap_step(1'b0, 1'b0, out_bit);
+    tap_step(1'b1, data_in, out_bit);
+    tap_step(1'b1, 1'b0, out_bit);
+    tck_hold = 1'b1;
+    @(negedge tck);
+  endtask
+
+  // Update-DR to Run-Test/Idle at the first rising edge after the restart
+  task automatic tap_restart();
+    tms = 1'b0;
+    tdi = 1'b0;
+    tck_hold = 1'b0;
+    @(posedge tck);
+  endtask
+
+  task automatic mbist_start_stopped_tck();
+    realtime load_time;
+    realtime first_edge_time;
+    logic [2:0] ready;
+    int low_edge;
+    int offset;
+
+    drive_idle();
+    tap_set_run(1'b0, 1'b1);
+    ready = {fetch0_ready, fetch1_ready, fill_ready};
+    if (ready !== 3'b111) begin
+      fail($sformatf("ready is %b before the MBIST start with tck stopped, expected 111", ready));
+    end
+
+    // load the run bit and stop tck low
+    tap_dr_stop_in_update(1'b1);
+    load_time = $realtime;
+
+    // ready in the cycles after the load edge
+    low_edge = 0;
+    for (int edge_count = 1; edge_count <= STOPPED_TCK_CYCLES && low_edge == 0; edge_count++) begin
+      next_cycle();
+      if (edge_count == 1) begin
+        first_edge_time = $realtime - period_ns * 0.8;
+      end
+      ready = {fetch0_ready, fetch1_ready, fill_ready};
+      if (ready !== 3'b111) begin
+        low_edge = edge_count;
+        if (ready !== 3'b000) fail($sformatf("ready is %b at the MBIST start, expected all three low", ready));
+      end
+    end
+
+    if (low_edge == 0) begin
+      fail($sformatf("no MBIST run started in %0d cycles of clk after the falling tck edge in Update-DR, with tck stopped low (ready stayed 111)",
+                     STOPPED_TCK_CYCLES));
+    end else if (low_edge != START_EDGE + 1 && low_edge != START_EDGE + 2) begin
+      fail($sformatf("ready fell in the cycle after clk edge %0d from the falling tck edge in Update-DR, expected after edge %0d or %0d",
+                     low_edge, START_EDGE + 1, START_EDGE + 2));
+    end else begin
+      $display("MBIST start with tck stopped low: tck fell %.3f ns before the first clk edge, the run started in the cycle after clk edge %0d (%0s)",
+               first_edge_time - load_time, low_edge - 1, low_edge == START_EDGE + 1 ? "first stage took the change" : "first stage missed it");
+    end
+
+    // the run ends with tck still stopped
+    if (low_edge != 0) begin
+      offset = 1;
+      while (!flush_valid && offset <= WINDOW_LIMIT) begin
+        check_mbist_window();
+        next_cycle();
+        offset++;
+      end
+      if (offset != MBIST_END_FLUSH) begin
+        fail($sformatf("the MBIST end flush came %0d cycles after the start, expected %0d", offset, MBIST_END_FLUSH));
+      end
+      if (!flush_snoop || flush_id != 0) fail("the MBIST end flush lacks flush_snoop");
+      if (fetch0_ready || fetch1_ready || fill_ready) fail("ready is high in the cycle of the MBIST end flush");
+      next_cycle();
+      ready = {fetch0_ready, fetch1_ready, fill_ready};
+      if (ready !== 3'b111) fail($sformatf("ready is %b in the cycle after the MBIST end flush, expected 111", ready));
+    end
+
+    // restart tck; the run bit reads back as loaded
+    tap_restart();
+    tap_set_run(1'b1, 1'b1);
+  endtask
+
+  // MBIST STATUS ACROSS A CORE RESET
+  localparam int STATUS_LENGTH = 9;
+  localparam logic [7:0] FAULT_FAIL = 8'h01 << FAULT_BANK;
+  localparam int START_WAIT = 40;            // cycles from Run-Test/Idle to ready falling, with margin
+  localparam int RELEASE_CYCLES = 16;        // cycles after a core reset in which no run may start
+
+  task automatic mbist_status_across_reset();
+    logic out_bit;
+    logic [63:0] got;
+    logic done;
+    logic [7:0] fail_bits;
+    realtime reset_time;
+    realtime capture_time;
+
+    // run with the stuck-at bit in bank 5
+    drive_idle();
+    tap_reset_release(3'b011);
+    sram_fault(1'b1);
+    tap_set_run(1'b0, 1'b0);
+    tap_set_run(1'b1, 1'b0);
+    for (int wait_cycles = 0; fetch0_ready || fetch1_ready || fill_ready; wait_cycles++) begin
+      if (wait_cycles == START_WAIT) begin
+        fail("no MBIST run started after MBIST_CTRL went from 0 to 1");
+        break;
+      end
+      next_cycle();
+    end
+    #2.5us;
+
+    tap_mbist_status(done, fail_bits);
+    if (done !== 1'b1 || fail_bits !== FAULT_FAIL) begin
+      fail($sformatf("MBIST_STATUS after the run read done %b fail %b, expected done 1 with fail %b", done, fail_bits, FAULT_FAIL));
+    end
+
+    // same read with rst_n falling 5 ns after the falling tck edge in Select-DR-Scan
+    tap_step(1'b1, 1'b0, out_bit);
+    @(negedge tck);
+    tms = 1'b0;
+    tdi = 1'b0;
+    #5.0;
+    rst_n = 1'b0;
+    reset_time = $realtime;
+    @(posedge tck);
+    tap_step(1'b0, 1'b0, out_bit);
+    capture_time = $realtime;
+    got = '0;
+    for (int i = 0; i < STATUS_LENGTH; i++) begin
+      tap_step(i == STATUS_LENGTH - 1, 1'b0, out_bit);
+      got[i] = out_bit;
+    end
+    tap_step(1'b1, 1'b0, out_bit);
+    tap_step(1'b0, 1'b0, out_bit);
+
+    done = got[0];
+    fail_bits = got[8:1];
+    if (done === 1'b1 && fail_bits === FAULT_FAIL) begin
+      $display("MBIST_STATUS captured %.1f ns after rst_n fell: done 1 with fail %b, the last run's", capture_time - reset_time, fail_bits);
+    end else if (done === 1'b0 && fail_bits === 8'h00) begin
+      $display("MBIST_STATUS captured %.1f ns after rst_n fell: done 0", capture_time - reset_time);
+    end else begin
+      fail($sformatf("MBIST_STATUS captured %.1f ns after rst_n fell read done %b fail %b, expected done 1 with fail %b, or done 0 with fail 00000000",
+                     capture_time - reset_time, done, fail_bits, FAULT_FAIL));
+    end
+
+    // outputs in reset
+    next_cycle();
+    if (fetch0_ready || fetch1_ready || fill_ready || flush_valid || dec0_valid || dec1_valid) begin
+      fail("ready, flush_valid or dec_valid is high while rst_n is low");
+    end
+
+    // release between clk edges, then e1 and e2
+    @(posedge clk);
+    cycle++;
+    #(period_ns * 0.1);
+    rst_n = 1'b1;
+    #(period_ns * 0.7);
+    next_cycle();
+    if (fetch0_ready || fetch1_ready || fill_ready || flush_valid) fail("ready or flush_valid is high between e1 and e2");
+    next_cycle();
+    if (!flush_valid || !flush_snoop) fail("no flush with flush_snoop in the first cycle after reset");
+    if (fetch0_ready || fetch1_ready || fill_ready) fail("ready is high in the first cycle after reset");
+
+    // the run bit is still 1, and no run starts
+    for (int i = 0; i < RELEASE_CYCLES; i++) begin
+      next_cycle();
+      if (!fetch0_ready || !fetch1_ready || !fill_ready) begin
+        fail($sformatf("ready is %b%b%b %0d cycles after the first cycle after reset, expected 111", fetch0_ready, fetch1_ready,
+                       fill_ready, i + 1));
+        break;
+      end
+    end
+
+    tap_mbist_status(done, fail_bits);
+    if (done !== 1'b0 || fail_bits !== 8'h00) begin
+      fail($sformatf("MBIST_STATUS after the core reset read done %b fail %b, expected done 0 with fail 00000000", done, fail_bits));
+    end
+    sram_fault(1'b0);
+  endtask
+
+  // MBIST STATUS ACROSS A RESET WITHOUT A CLK EDGE
+  localparam real TCK_PERIOD_NS = 40.0;
+  localparam real STOPPED_RESET_NS = 15.0;       // rst_n low with clk stopped low
+  localparam real SHORT_RESET_NS = 0.5;          // rst_n low between two rising edges of a running clk
+  localparam real STOPPED_CLK_DELAY_NS = 0.2;    // last falling clk edge to rst_n falling
+  localparam real SHORT_RESET_DELAY_NS = 0.3;    // rising clk edge to rst_n falling
+  localparam real CAPTURE_AFTER_RESET_NS = 10.0; // rst_n rising to the capture edge, roughly
+  localparam int RESPONSE_CYCLES = 6;
+
+  realtime clk_rise_time;
+
+  always @(posedge clk) begin
+    clk_rise_time = $realtime;
+  end
+
+  // Since clk need only run while rst_n is released, stop_clk holds clk low for the whole time rst_n is low and
+  // lets it run again as rst_n rises. Otherwise clk keeps running and the pulse fits between two rising edges.
+  task automatic mbist_status_across_reset_without_edge(input logic stop_clk);
+    logic out_bit;
+    logic [63:0] got;
+    logic done;
+    logic [7:0] fail_bits;
+    logic [2:0] ready;
+    string reset_kind;
+    string summary;
+    stim_t lookups;
+    dec_expect_t response;
+    realtime reset_ns;
+    realtime edge_time;
+    realtime fall_time;
+    realtime rise_time;
+    realtime first_edge_time;
+    realtime capture_time;
+
+    reset_kind = stop_clk ? "with clk stopped low" : "between two clk edges";
+    reset_ns = stop_clk ? STOPPED_RESET_NS : SHORT_RESET_NS;
+
+    // fresh run with the stuck-at bit in bank 5
+    drive_idle();
+    sram_fault(1'b1);
+    tap_set_run(1'b0, 1'b1);
+    tap_set_run(1'b1, 1'b0);
+    for (int wait_cycles = 0; fetch0_ready || fetch1_ready || fill_ready; wait_cycles++) begin
+      if (wait_cycles == START_WAIT) begin
+        fail("no MBIST run started after MBIST_CTRL went from 0 to 1");
+        break;
+      end
+      next_cycle();
+    end
+    for (int wait_cycles = 0; !(fetch0_ready && fetch1_ready && fill_ready); wait_cycles++) begin
+      if (wait_cycles == MBIST_END_FLUSH) begin
+        fail($sformatf("ready did not rise within %0d cycles of the MBIST start", MBIST_END_FLUSH));
+        break;
+      end
+      next_cycle();
+    end
+
+    tap_mbist_status(done, fail_bits);
+    if (done !== 1'b1 || fail_bits !== FAULT_FAIL) begin
+      fail($sformatf("MBIST_STATUS after the run read done %b fail %b, expected done 1 with fail %b", done, fail_bits, FAULT_FAIL));
+    end
+
+    // into Capture-DR
+    tap_step(1'b1, 1'b0, out_bit);
+    @(negedge tck);
+    tms = 1'b0;
+    tdi = 1'b0;
+    @(posedge tck);
+
+    // The reset ends about 10 ns before the rising tck edge that captures the status.
+    #(TCK_PERIOD_NS - CAPTURE_AFTER_RESET_NS - reset_ns - 2.0 * period_ns);
+    ready = {fetch0_ready, fetch1_ready, fill_ready};
+    if (ready !== 3'b111) begin
+      fail($sformatf("ready is %b before the reset %s, expected 111", ready, reset_kind));
+    end
+
+    // reset with no rising clk edge while rst_n is low
+    @(posedge clk);
+    if (stop_clk) begin
+      clk_hold = 1'b1;
+      @(negedge clk);
+      #(STOPPED_CLK_DELAY_NS);
+    end else begin
+      #(SHORT_RESET_DELAY_NS);
+    end
+    rst_n = 1'b0;
+    fall_time = $realtime;
+    edge_time = clk_rise_time;
+    #(reset_ns / 2.0);
+    if (fetch0_ready || fetch1_ready || fill_ready || flush_valid || dec0_valid || dec1_valid) begin
+      fail($sformatf("ready, flush_valid or dec_valid is high while rst_n is low (reset %s)", reset_kind));
+    end
+    #(reset_ns / 2.0);
+    rst_n = 1'b1;
+    clk_hold = 1'b0;
+    rise_time = $realtime;
+    if (clk_rise_time > fall_time) begin
+      fail($sformatf("clk rose at %.3f ns while rst_n was low", clk_rise_time));
+    end
+
+    fork
+      // status capture and shift
+      begin
+        @(posedge tck);
+        capture_time = $realtime;
+        got = '0;
+        for (int i = 0; i < STATUS_LENGTH; i++) begin
+          tap_step(i == STATUS_LENGTH - 1, 1'b0, out_bit);
+          got[i] = out_bit;
+        end
+        tap_step(1'b1, 1'b0, out_bit);
+        tap_step(1'b0, 1'b0, out_bit);
+      end
+
+      // release and reset flush
+      begin
+        next_cycle();
+        first_edge_time = $realtime - period_ns * 0.8;
+        if (fetch0_ready || fetch1_ready || fill_ready || flush_valid) fail("ready or flush_valid is high between e1 and e2");
+        next_cycle();
+        if (!flush_valid || !flush_snoop || flush_id != 0) fail("no flush with flush_snoop in the first cycle after reset");
+        if (fetch0_ready || fetch1_ready || fill_ready) fail("ready is high in the first cycle after reset");
+
+        // lookups in the first ready cycle, then no other flush
+        lookups = '0;
+        lookups.rst_n = 1'b1;
+        lookups.redirect = 1'b1;
+        lookups.fetch0_valid = 1'b1;
+        lookups.fetch0_addr = 48'h0000_0000_0040;
+        lookups.fetch1_valid = 1'b1;
+        lookups.fetch1_addr = 48'h0000_0000_1080;
+        response = '0;
+        for (int offset = 1; offset <= RELEASE_CYCLES; offset++) begin
+          @(posedge clk);
+          cycle++;
+          #(period_ns * 0.1);
+          if (offset == 1) begin
+            drive(lookups);
+          end else begin
+            drive_idle();
+          end
+          #(period_ns * 0.7);
+
+          ready = {fetch0_ready, fetch1_ready, fill_ready};
+          if (ready !== 3'b111) begin
+            fail($sformatf("ready is %b %0d cycles after the first cycle after reset, expected 111", ready, offset));
+          end
+          if (flush_valid) begin
+            fail($sformatf("flush_valid is high %0d cycles after the reset flush, expected no other flush since no MBIST run ended",
+                           offset));
+          end
+          response.valid = offset == RESPONSE_CYCLES + 1;
+          check_dec(0, dec0_valid, dec0_hit, dec0_count, dec0_ops, response, 1'b0);
+          check_dec(1, dec1_valid, dec1_hit, dec1_count, dec1_ops, response, 1'b0);
+        end
+      end
+    join
+
+    done = got[0];
+    fail_bits = got[8:1];
+    if (capture_time - fall_time > 2.0 * TCK_PERIOD_NS) begin
+      fail($sformatf("MBIST_STATUS was captured %.1f ns after rst_n fell, more than two tck periods", capture_time - fall_time));
+    end
+    summary = $sformatf("MBIST_STATUS captured %.1f ns after a %.1f ns reset %s (last clk edge %.3f ns before rst_n fell, e1 %.3f ns after it rose)",
+                        capture_time - rise_time, reset_ns, reset_kind, fall_time - edge_time, first_edge_time - rise_time);
+    if (done === 1'b1 && fail_bits === FAULT_FAIL) begin
+      $display("%s: done 1 with fail %b, the last run's", summary, fail_bits);
+    end else if (done === 1'b0 && fail_bits === 8'h00) begin
+      $display("%s: done 0", summary);
+    end else begin
+      fail($sformatf("%s read done %b fail %b, expected done 1 with fail %b, or done 0 with fail 00000000", summary, done, fail_bits,
+                     FAULT_FAIL));
+    end
+
+    // done cleared, and no run started
+    tap_mbist_status(done, fail_bits);
+    if (done !== 1'b0 || fail_bits !== 8'h00) begin
+      fail($sformatf("MBIST_STATUS after the reset %s read done %b fail %b, expected done 0 with fail 00000000", reset_kind, done,
+                     fail_bits));
+    end
+    sram_fault(1'b0);
+  endtask
+
+  // MBIST RESTART JUST BEFORE THE END FLUSH
+  localparam int TCK_HALF_CYCLES = 18;                 // clk cycles in half a tck period
+  localparam int LOAD_START_WAIT = 2000;               // cycles for the TAP to load the run bit, with margin
+  localparam int RESTART_OFFSETS [3] = '{-4, -2, -1};  // second start against the first run's end flush
+
+  // One bit into the selected data register, loaded by a falling tck edge in the middle of clk cycle load_cycle.
+  // The free-running tck keeps its edges on a 20 ns grid that stays nearly in step with clk, so tck stops low in
+  // Exit1-DR and the pulse through Update-DR is driven here.
+  task automatic tap_dr_load_in_cycle(input logic data_in, input int load_cycle);
+    logic out_bit;
+    tap_step(1'b1, 1'b0, out_bit);
+    tap_step(1'b0, 1'b0, out_bit);
+    tap_step(1'b0, 1'b0, out_bit);
+    tap_step(1'b1, data_in, out_bit);
+    tck_hold = 1'b1;
+    @(negedge tck);
+    if (cycle > load_cycle - TCK_HALF_CYCLES) begin
+      fail($sformatf("the TAP stopped in Exit1-DR in cycle %0d, too late to load in cycle %0d", cycle, load_cycle));
+    end
+
+    // Update-DR, and the loading edge half a tck period later
+    tck_manual = 1'b1;
+    wait (cycle >= load_cycle - TCK_HALF_CYCLES);
+    #(period_ns * 0.5);
+    tck = 1'b1;
+    wait (cycle >= load_cycle);
+    #(period_ns * 0.5);
+    tck = 1'b0;
+    tck_manual = 1'b0;
+
+    // Run-Test/Idle after a full low phase
+    #(TCK_PERIOD_NS / 2.0);
+    tap_restart();
+  endtask
+
+  function automatic string from_end(input int at, input int end_flush);
+    return $sformatf("F%s%0d", at < end_flush ? "-" : "+", at < end_flush ? end_flush - at : at - end_flush);
+  endfunction
+
+  function automatic string flush_list(input int flushes [$], input int end_flush);
+    string text;
+    text = "";
+    foreach (flushes[i]) begin
+      text = {text, " ", from_end(flushes[i], end_flush)};
+    end
+    return text == "" ? " none" : text;
+  endfunction
+
+  // The run bit falls and rises again during a run so that the second start lands offset cycles from the first
+  // run's end flush F = s + 1608. The stuck-at bit in bank 5 goes on after that start, so only the second run
+  // can report it.
+  task automatic mbist_restart_before_end(input int offset);
+    logic [2:0] ready;
+    logic done;
+    logic [7:0] fail_bits;
+    int wait_cycles;
+    int first_start;
+    int first_end;
+    int load_cycle;
+    int last_cycle;
+    int ready_cycle;
+    int start;
+    int restart;
+    int flushes [$];
+    int expected_flushes [$];
+    string seen;
+    string expected [2];
+
+    drive_idle();
+    tap_set_run(1'b0, 1'b1);
+    load_cycle = 0;
+    ready_cycle = 0;
+    flushes = {};
+
+    fork
+      // first start, then every cycle up to the later possible end of the second run
+      begin
+        wait_cycles = 0;
+        ready = 3'b111;
+        while (ready === 3'b111 && wait_cycles < LOAD_START_WAIT) begin
+          next_cycle();
+          ready = {fetch0_ready, fetch1_ready, fill_ready};
+          wait_cycles++;
+        end
+        if (ready === 3'b111) begin
+          fail("no MBIST run started after MBIST_CTRL went from 0 to 1");
+          $finish;
+        end
+        if (ready !== 3'b000) fail($sformatf("ready is %b at the MBIST start, expected all three low", ready));
+        first_start = cycle - 1;
+        first_end = first_start + MBIST_END_FLUSH;
+        last_cycle = first_end + offset + 1 + MBIST_END_FLUSH + 1;
+        load_cycle = first_end + offset - START_EDGE;
+
+        forever begin
+          ready = {fetch0_ready, fetch1_ready, fill_ready};
+          if (ready !== 3'b000 && ready !== 3'b111) fail($sformatf("ready is %b, expected all three equal", ready));
+          if (ready === 3'b111 && ready_cycle == 0) ready_cycle = cycle;
+          if (flush_valid) begin
+            flushes.push_back(cycle);
+            if (!flush_snoop || flush_id != 0) fail("the MBIST end flush lacks flush_snoop");
+          end
+          if (cycle == last_cycle) break;
+          next_cycle();
+        end
+      end
+
+      // run bit rise, fall, and the rise that restarts the run
+      begin
+        tap_set_run(1'b1, 1'b0);
+        wait (load_cycle != 0);
+        tap_set_run(1'b0, 1'b1);
+        tap_dr_load_in_cycle(1'b1, load_cycle);
+
+        // fault for the second run only
+        wait (cycle > load_cycle + START_EDGE + 1);
+        sram_fault(1'b1);
+      end
+    join
+
+    // The second start follows the third clk edge after the load, or one more when the first synchronizer stage
+    // misses the change. A start in the cycle of F lets the first run end there.
+    seen = $sformatf("flushes at%s, ready from %s", flush_list(flushes, first_end),
+                     ready_cycle == 0 ? "never" : from_end(ready_cycle, first_end));
+    restart = 0;
+    for (int late = 0; late <= 1; late++) begin
+      start = load_cycle + START_EDGE + late;
+      expected_flushes = {start + MBIST_END_FLUSH};
+      if (start >= first_end) expected_flushes.push_front(first_end);
+      expected[late] = $sformatf("flushes at%s, ready from %s", flush_list(expected_flushes, first_end),
+                                 from_end(start + MBIST_END_FLUSH + 1, first_end));
+      if (seen == expected[late] && restart == 0) restart = start;
+    end
+
+    tap_mbist_status(done, fail_bits);
+    if (restart == 0) begin
+      fail($sformatf("MBIST run bit loaded again in cycle %s with s = %0d and F = %0d: %s; expected %s, or %s",
+                     from_end(load_cycle, first_end), first_start, first_end, seen, expected[0], expected[1]));
+    end
+    if (done !== 1'b1 || fail_bits !== FAULT_FAIL) begin
+      fail($sformatf("MBIST_STATUS after the run bit loaded again in cycle %s read done %b fail %b, expected done 1 with fail %b",
+                     from_end(load_cycle, first_end), done, fail_bits, FAULT_FAIL));
+    end
+    if (restart != 0) begin
+      $display("MBIST restart at t-F = %0d: s = %0d, F = %0d, run bit loaded in %s, t = %s; %s; MBIST_STATUS done %b fail %b",
+               restart - first_end, first_start, first_end, from_end(load_cycle, first_end), from_end(restart, first_end), seen,
+               done, fail_bits);
+    end
+    sram_fault(1'b0);
+  endtask
+
+  // MBIST STATUS ACROSS A RESET AT THE DONE EDGE
+  localparam real DONE_RESET_DELAY_NS = 0.3;    // rising clk edge to rst_n falling
+  localparam real DONE_RESET_NS = 600.0;        // rst_n low, with clk stopped low
+  localparam real CLK_RESTART_NS = 100.0;       // rst_n rising to clk running again
+  localparam int DONE_EDGE_BEFORE_FLUSH = 2;    // done rises at edge F-2 of a run whose end flush is in cycle F
+  localparam int CAPTURE_PERIODS = 3;           // tck periods from Run-Test/Idle to the Capture-DR edge
+  localparam int READ_PERIODS = 14;             // tck periods of one status read, Run-Test/Idle to Run-Test/Idle
+  localparam int READS_BEFORE_RESTART = 2;
+  localparam int STATUS_READS = 5;
+
+  // one MBIST_STATUS read from Run-Test/Idle, with the time of its Capture-DR edge
+  task automatic tap_status_capture(output logic [8:0] status, output realtime capture_time);
+    logic out_bit;
+    tap_step(1'b1, 1'b0, out_bit);
+    tap_step(1'b0, 1'b0, out_bit);
+    tap_step(1'b0, 1'b0, out_bit);
+    capture_time = $realtime;
+    for (int i = 0; i < STATUS_LENGTH; i++) begin
+      tap_step(i == STATUS_LENGTH - 1, 1'b0, out_bit);
+      status[i] = out_bit;
+    end
+    tap_step(1'b1, 1'b0, out_bit);
+    tap_step(1'b0, 1'b0, out_bit);
+  endtask
+
+  // cycles up to ready falling, which marks the cycle after the start
+  task automatic wait_mbist_start(output int start);
+    logic [2:0] ready;
+    ready = 3'b111;
+    for (int wait_cycles = 0; ready === 3'b111; wait_cycles++) begin
+      if (wait_cycles == LOAD_START_WAIT) begin
+        fail("no MBIST run started after MBIST_CTRL went from 0 to 1");
+        $finish;
+      end
+      next_cycle();
+      ready = {fetch0_ready, fetch1_ready, fill_ready};
+    end
+    if (ready !== 3'b000) fail($sformatf("ready is %b at the MBIST start, expected all three low", ready));
+    start = cycle - 1;
+  endtask
+
+  // A clean run leaves done 1 with no bank failing. The next run finds bank 5, and rst_n falls 0.3 ns after the
+  // edge at which its done rises, with clk stopped until 100 ns after rst_n rises. The TAP keeps reading
+  // MBIST_STATUS throughout, and each read must show done 0 or the second run's fail bits.
+  task automatic mbist_status_reset_at_done();
+    logic out_bit;
+    logic done;
+    logic done_seen;
+    logic [7:0] fail_bits;
+    logic [7:0] done_fail;
+    logic [2:0] ready;
+    logic [8:0] statuses [STATUS_READS];
+    stim_t lookups;
+    dec_expect_t response;
+    int start;
+    int end_flush;
+    int flush_cycle;
+    int stop_reads;
+    realtime capture_times [STATUS_READS];
+    realtime done_edge_time;
+    realtime restart_bound;
+    realtime lead_ns;
+    realtime fall_time;
+    realtime rise_time;
+    realtime first_edge_time;
+    string summary;
+
+    // clean run, with its end flush timed from the start
+    drive_idle();
+    tap_set_run(1'b0, 1'b1);
+    fork
+      begin
+        wait_mbist_start(start);
+        flush_cycle = 0;
+        for (int wait_cycles = 0; !(fetch0_ready && fetch1_ready && fill_ready); wait_cycles++) begin
+          if (wait_cycles == MBIST_END_FLUSH) begin
+            fail($sformatf("ready did not rise within %0d cycles of the MBIST start", MBIST_END_FLUSH));
+            break;
+          end
+          next_cycle();
+          if (flush_valid) flush_cycle = cycle;
+        end
+        if (flush_cycle != start + MBIST_END_FLUSH) begin
+          fail($sformatf("the clean MBIST run flushed in cycle s+%0d, expected s+%0d", flush_cycle - start, MBIST_END_FLUSH));
+        end
+      end
+      tap_set_run(1'b1, 1'b0);
+    join
+
+    tap_mbist_status(done, fail_bits);
+    if (done !== 1'b1 || fail_bits !== 8'h00) begin
+      fail($sformatf("MBIST_STATUS after the clean run read done %b fail %b, expected done 1 with fail 00000000", done, fail_bits));
+    end
+
+    // second run with the stuck-at bit in bank 5
+    sram_fault(1'b1);
+    tap_set_run(1'b0, 1'b1);
+    done_edge_time = 0.0;
+
+    fork
+      // start, done edge, reset with clk stopped, release
+      begin
+        wait_mbist_start(start);
+        end_flush = start + MBIST_END_FLUSH;
+        done_edge_time = clk_rise_time + (MBIST_END_FLUSH - DONE_EDGE_BEFORE_FLUSH) * period_ns;
+
+        while (cycle < end_flush - DONE_EDGE_BEFORE_FLUSH) begin
+          next_cycle();
+          check_mbist_window();
+          if (flush_valid) fail($sformatf("flush_valid is high in cycle F-%0d of the MBIST run", end_flush - cycle));
+        end
+
+        // reset in cycle F-1, after the edge at which done rises
+        @(posedge clk);
+        cycle++;
+        if ($realtime > done_edge_time + 0.001 || $realtime < done_edge_time - 0.001) begin
+          fail($sformatf("clk edge F-2 came at %.3f ns, expected %.3f ns", $realtime, done_edge_time));
+        end
+        #(DONE_RESET_DELAY_NS);
+        rst_n = 1'b0;
+        clk_hold = 1'b1;
+        fall_time = $realtime;
+        #(DONE_RESET_NS / 2.0);
+        if (fetch0_ready || fetch1_ready || fill_ready || flush_valid || dec0_valid || dec1_valid) begin
+          fail("ready, flush_valid or dec_valid is high while rst_n is low with clk stopped");
+        end
+        #(DONE_RESET_NS / 2.0);
+        rst_n = 1'b1;
+        rise_time = $realtime;
+        #(CLK_RESTART_NS);
+        if (fetch0_ready || fetch1_ready || fill_ready || flush_valid || dec0_valid || dec1_valid) begin
+          fail("ready, flush_valid or dec_valid is high after rst_n rose, with clk still stopped");
+        end
+        if (clk_rise_time > fall_time) begin
+          fail($sformatf("clk rose at %.3f ns while it was meant to be stopped", clk_rise_time));
+        end
+        clk_hold = 1'b0;
+
+        // e1 and e2, then the reset flush
+        next_cycle();
+        first_edge_time = $realtime - period_ns * 0.8;
+        if (fetch0_ready || fetch1_ready || fill_ready || flush_valid) fail("ready or flush_valid is high between e1 and e2");
+        next_cycle();
+        if (!flush_valid || !flush_snoop || flush_id != 0) fail("no flush with flush_snoop in the first cycle after reset");
+        if (fetch0_ready || fetch1_ready || fill_ready) fail("ready is high in the first cycle after reset");
+
+        // lookups in the first ready cycle, and no end flush from the second run
+        lookups = '0;
+        lookups.rst_n = 1'b1;
+        lookups.redirect = 1'b1;
+        lookups.fetch0_valid = 1'b1;
+        lookups.fetch0_addr = 48'h0000_0000_0040;
+        lookups.fetch1_valid = 1'b1;
+        lookups.fetch1_addr = 48'h0000_0000_1080;
+        response = '0;
+        for (int offset = 1; offset <= RELEASE_CYCLES; offset++) begin
+          @(posedge clk);
+          cycle++;
+          #(period_ns * 0.1);
+          if (offset == 1) begin
+            drive(lookups);
+          end else begin
+            drive_idle();
+          end
+          #(period_ns * 0.7);
+
+          ready = {fetch0_ready, fetch1_ready, fill_ready};
+          if (ready !== 3'b111) begin
+            fail($sformatf("ready is %b %0d cycles after the first cycle after reset, expected 111", ready, offset));
+          end
+          if (flush_valid) begin
+            fail($sformatf("flush_valid is high %0d cycles after the reset flush, expected the reset flush alone", offset));
+          end
+          response.valid = offset == RESPONSE_CYCLES + 1;
+          check_dec(0, dec0_valid, dec0_hit, dec0_count, dec0_ops, response, 1'b0);
+          check_dec(1, dec1_valid, dec1_hit, dec1_count, dec1_ops, response, 1'b0);
+        end
+      end
+
+      // status reads before, during and after the stop
+      begin
+        tap_set_run(1'b1, 1'b0);
+        tap_ir(4'b0101);
+        wait (done_edge_time > 0.0);
+
+        // The third read captures at the first rising tck edge after clk runs again, so the second captures in
+        // the stop with the synchronized done already high, and the first in the run.
+        restart_bound = done_edge_time + DONE_RESET_DELAY_NS + DONE_RESET_NS + CLK_RESTART_NS + period_ns;
+        lead_ns = (CAPTURE_PERIODS + READS_BEFORE_RESTART * READ_PERIODS) * TCK_PERIOD_NS;
+        do begin
+          tap_step(1'b0, 1'b0, out_bit);
+        end while ($realtime + lead_ns <= restart_bound);
+        if ($realtime + lead_ns > restart_bound + TCK_PERIOD_NS) begin
+          fail("the TAP reached Run-Test/Idle too late to place its reads around the clk stop");
+        end
+
+        for (int i = 0; i < STATUS_READS; i++) begin
+          tap_status_capture(statuses[i], capture_times[i]);
+        end
+      end
+    join
+
+    // every read against the second run's fail bits
+    done_seen = 1'b0;
+    done_fail = 8'h00;
+    stop_reads = 0;
+    for (int i = 0; i < STATUS_READS; i++) begin
+      done = statuses[i][0];
+      fail_bits = statuses[i][8:1];
+      summary = $sformatf("MBIST_STATUS captured %.1f ns after the done edge (rst_n low from %.1f to %.1f ns, e1 at %.1f ns)",
+                          capture_times[i] - done_edge_time, fall_time - done_edge_time, rise_time - done_edge_time,
+                          first_edge_time - done_edge_time);
+      if (done === 1'b1 && fail_bits === FAULT_FAIL) begin
+        $display("%s: done 1 with fail %b, the last run's", summary, fail_bits);
+      end else if (done === 1'b0 && fail_bits === 8'h00) begin
+        $display("%s: done 0", summary);
+      end else begin
+        fail($sformatf("%s read done %b fail %b, expected done 1 with fail %b, or done 0 with fail 00000000", summary, done,
+                       fail_bits, FAULT_FAIL));
+      end
+
+      // the copy holds while done reads 1
+      if (done === 1'b1 && done_seen && fail_bits !== done_fail) begin
+        fail($sformatf("%s: fail bits %b after %b in the read before, with done 1 in both", summary, fail_bits, done_fail));
+      end
+      done_seen = done === 1'b1;
+      done_fail = fail_bits;
+
+      // done high through the stop, cleared after it
+      if (done === 1'b1 && capture_times[i] > done_edge_time + 2.0 * TCK_PERIOD_NS && capture_times[i] < first_edge_time) begin
+        stop_reads++;
+      end
+      if (capture_times[i] > first_edge_time + 2.0 * TCK_PERIOD_NS && done !== 1'b0) begin
+        fail($sformatf("%s read done %b, expected 0 two tck periods after e1", summary, done));
+      end
+    end
+    if (stop_reads == 0) begin
+      fail("no MBIST_STATUS capture in the clk stop read done 1, so the reset did not follow the done edge");
+    end
+
+    // no run started
+    tap_mbist_status(done, fail_bits);
+    if (done !== 1'b0 || fail_bits !== 8'h00) begin
+      fail($sformatf("MBIST_STATUS after the reset at the done edge read done %b fail %b, expected done 0 with fail 00000000", done,
+                     fail_bits));
+    end
+    sram_fault(1'b0);
+  endtask
+
   task automatic tap_script();
     logic out_bit;
     trst_n = 1'b0;
@@ -1022,6 +1820,9 @@
     trst_edges = 0;
     tms = 1'b1;
     tdi = 1'b0;
+    tck_hold = 1'b0;
+    tck_manual = 1'b0;
+    clk_hold = 1'b0;
     probe_cycle = -1;
     cycle = -1;
     row_now = 0;
@@ -1078,6 +1879,20 @@
     started = 1'b1;
     wait (rows_done === 1'b1 && tap_done === 1'b1);
 
+    // DIRECTED TAP CASES
+    if (test == "mbist") begin
+      mbist_start_stopped_tck();
+      foreach (RESTART_OFFSETS[i]) begin
+        mbist_restart_before_end(RESTART_OFFSETS[i]);
+      end
+    end
+    if (test == "reset") begin
+      mbist_status_across_reset();
+      mbist_status_across_reset_without_edge(1'b1);
+      mbist_status_across_reset_without_edge(1'b0);
+      mbist_status_reset_at_done();
+    end
+
     if (test == "fetch") begin
       $display("FIGURE ops_per_cycle %.3f", real'(measured_ops) / real'(measured_cycles));
       $display("FIGURE fetch_latency_cycles %0d", latency_max);
