// Four-state reset check: after both resets, no control output may be unknown.
// Data inputs stay unknown throughout, and every register starts unknown.
// +corrupt=NAME makes the check see NAME as unknown, to show that it fails.

`timescale 1ns/1ps

module reset_x_tb;

  reg clk_core = 1'b0;
  reg clk_inj = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_inj_n = 1'b0;
  reg [3:0] rec_valid = 4'b0000;
  reg exp_ready = 1'b1;
  reg scan_en = 1'b0;

  wire [3:0] rec_ready;
  wire exp_valid;
  wire exp_sop;
  wire exp_eop;
  wire [4:0] exp_empty;
  wire [255:0] exp_data;
  wire [77:0] scan_out;

  always #0.5 clk_core = ~clk_core;
  always #0.64 clk_inj = ~clk_inj;

  flow_exporter dut (
    .clk_core   (clk_core),
    .clk_inj    (clk_inj),
    .rst_core_n (rst_core_n),
    .rst_inj_n  (rst_inj_n),
    .rec0_valid (rec_valid[0]),
    .rec0_data  (256'bx),
    .rec0_meta  (16'bx),
    .rec0_ready (rec_ready[0]),
    .rec1_valid (rec_valid[1]),
    .rec1_data  (256'bx),
    .rec1_meta  (16'bx),
    .rec1_ready (rec_ready[1]),
    .rec2_valid (rec_valid[2]),
    .rec2_data  (256'bx),
    .rec2_meta  (16'bx),
    .rec2_ready (rec_ready[2]),
    .rec3_valid (rec_valid[3]),
    .rec3_data  (256'bx),
    .rec3_meta  (16'bx),
    .rec3_ready (rec_ready[3]),
    .exp_valid  (exp_valid),
    .exp_data   (exp_data),
    .exp_sop    (exp_sop),
    .exp_eop    (exp_eop),
    .exp_empty  (exp_empty),
    .exp_ready  (exp_ready),
    .scan_en    (scan_en),
    .scan_in    (78'bx),
    .scan_out   (scan_out)
  );

  // Observed control outputs
  string corrupt;
  wire [4:0] control = {rec_ready, exp_valid};
  reg [4:0] seen;

  always @(*) begin
    seen = control;
    if (corrupt == "rec0_ready")
      seen[1] = 1'bx;
    if (corrupt == "exp_valid")
      seen[0] = 1'bx;
  end

  integer errors = 0;
  integer checked = 0;

  initial begin
    if (!$value$plusargs("corrupt=%s", corrupt))
      corrupt = "";

    // Both resets for ten inject cycles, then released apart
    #12.8;
    rst_core_n = 1'b1;
    #3.2;
    rst_inj_n = 1'b1;

    // Core reset ends 24 cycles after its synchronizer releases it
    #40.0;
    repeat (200) begin
      @(negedge clk_core);
      checked = checked + 1;
      if ($isunknown(seen)) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("[%0t] unknown control output: rec_ready=%b exp_valid=%b", $realtime, seen[4:1], seen[0]);
      end
    end

    $display("reset check: %0d cycles, %0d with an unknown control output", checked, errors);
    if (errors == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
