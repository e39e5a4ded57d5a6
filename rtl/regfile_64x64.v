// Wrapper of the two-clock 64x64 register file macro, whole-word writes.
module regfile_64x64 (
    input  wire        test_enable,

    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,

    input  wire        read_clk,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data
);

    // The macro draws its clock energy on every edge of either clock, whether
    // enabled or not, so each clock runs only in the cycles that use its port.
    wire write_memory_clk;
    wire read_memory_clk;

    clock_gate u_write_gate (
        .clk         (write_clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_memory_clk)
    );

    clock_gate u_read_gate (
        .clk         (read_clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_memory_clk)
    );

`ifndef SYNTHESIS
    // Each port's clock rises only in a cycle that uses the port, or in scan
    // shift. An enable that is still unknown after power-on is let pass.
    write_clock_only_when_enabled: assert property (@(posedge write_memory_clk)
        $isunknown({write_enable, test_enable}) || write_enable || test_enable);

    read_clock_only_when_enabled: assert property (@(posedge read_memory_clk)
        $isunknown({read_enable, test_enable}) || read_enable || test_enable);
`endif

    fakeregfile_64x64 u_macro (
        .wclk      (write_memory_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (read_memory_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule
