// Four-state reset stimulus for uoc_top: no control output may be unknown after reset.
`timescale 1ns/1ps
module four_state_reset_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real TCK_PERIOD = 40.0;
  localparam int RESET_CYCLES = 30;
  localparam int CHECK_CYCLES = 300;

  logic clk;
  logic rst_n;
  logic fetch0_valid;
  logic fetch0_ready;
  logic [47:0] fetch0_addr;
  logic fetch1_valid;
  logic fetch1_ready;
  logic [47:0] fetch1_addr;
  logic redirect_valid;
  logic flush_valid;
  logic [7:0] flush_id;
  logic flush_snoop;
  logic fill_valid;
  logic fill_ready;
  logic fill_cfg;
  logic [47:0] fill_addr;
  logic [31:0] fill_ppn;
  logic [1:0] fill_count;
  logic [255:0] fill_ops;
  logic store0_valid;
  logic [43:6] store0_addr;
  logic [7:0] store0_id;
  logic store1_valid;
  logic [43:6] store1_addr;
  logic [7:0] store1_id;
  logic snoop_valid;
  logic [43:6] snoop_addr;
  logic dec0_valid;
  logic dec0_hit;
  logic [2:0] dec0_count;
  logic [255:0] dec0_ops;
  logic dec1_valid;
  logic dec1_hit;
  logic [2:0] dec1_count;
  logic [255:0] dec1_ops;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  uoc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fetch0_valid   (fetch0_valid),
    .fetch0_ready   (fetch0_ready),
    .fetch0_addr    (fetch0_addr),
    .fetch1_valid   (fetch1_valid),
    .fetch1_ready   (fetch1_ready),
    .fetch1_addr    (fetch1_addr),
    .redirect_valid (redirect_valid),
    .flush_valid    (flush_valid),
    .flush_id       (flush_id),
    .flush_snoop    (flush_snoop),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_cfg       (fill_cfg),
    .fill_addr      (fill_addr),
    .fill_ppn       (fill_ppn),
    .fill_count     (fill_count),
    .fill_ops       (fill_ops),
    .store0_valid   (store0_valid),
    .store0_addr    (store0_addr),
    .store0_id      (store0_id),
    .store1_valid   (store1_valid),
    .store1_addr    (store1_addr),
    .store1_id      (store1_id),
    .snoop_valid    (snoop_valid),
    .snoop_addr     (snoop_addr),
    .dec0_valid     (dec0_valid),
    .dec0_hit       (dec0_hit),
    .dec0_count     (dec0_count),
    .dec0_ops       (dec0_ops),
    .dec1_valid     (dec1_valid),
    .dec1_hit       (dec1_hit),
    .dec1_count     (dec1_count),
    .dec1_ops       (dec1_ops),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // CONTROL OUTPUT CHECK
  int unknown_count = 0;
  bit checking = 1'b0;
  bit [8:0] reported = '0;

  task automatic check_known(input string name, input int index, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_count++;
      if (!reported[index]) begin
        $display("unknown control output %s = %b at %0.3f ns", name, value, $realtime);
        reported[index] = 1'b1;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_known("fetch0_ready", 0, fetch0_ready);
      check_known("fetch1_ready", 1, fetch1_ready);
      check_known("fill_ready", 2, fill_ready);
      check_known("dec0_valid", 3, dec0_valid);
      check_known("dec1_valid", 4, dec1_valid);
      check_known("flush_valid", 5, flush_valid);
      check_known("flush_snoop", 6, flush_snoop);
      check_known("tdo", 7, tdo);
      // A reduction XOR of the bus is unknown when any bit is X or Z.
      check_known("scan_out", 8, ^scan_out);
    end
  end

  // STIMULUS
  initial begin
    rst_n = 1'b1;
    trst_n = 1'b1;
    fetch0_valid = 1'b0;
    fetch0_addr = '0;
    fetch1_valid = 1'b0;
    fetch1_addr = '0;
    redirect_valid = 1'b0;
    fill_valid = 1'b0;
    fill_cfg = 1'b0;
    fill_addr = '0;
    fill_ppn = '0;
    fill_count = '0;
    fill_ops = '0;
    store0_valid = 1'b0;
    store0_addr = '0;
    store0_id = '0;
    store1_valid = 1'b0;
    store1_addr = '0;
    store1_id = '0;
    snoop_valid = 1'b0;
    snoop_addr = '0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Both resets fall after time 0 so that their edges are seen.
    #1.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #10.0;
    trst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    @(posedge clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);
    tms = 1'b0;
    repeat (CHECK_CYCLES) @(negedge clk);

    if (unknown_count == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d unknown samples", unknown_count);
    end
    $finish;
  end

endmodule
