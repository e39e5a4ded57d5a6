// Wrapper of the 32x46 SRAM macro

module sram_32x46 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [4:0]  address,
    input  wire [45:0] write_data,
    output wire [45:0] read_data
);

    // The macro draws its clock energy on every edge, whether enabled or not,
    // so its clock runs only in the cycles that it reads or writes.
    wire memory_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (chip_enable),
        .test_enable (test_enable),
        .gated_clk   (memory_clk)
    );

`ifndef SYNTHESIS
    // The macro's clock rises only in a cycle that reads or writes, or in
    // scan shift. An enable that is still unknown after power-on is let pass.
    clock_only_when_enabled: assert property (@(posedge memory_clk)
        $isunknown({chip_enable, test_enable}) || chip_enable || test_enable);
`endif

    fakeram_32x46 u_memory (
        .clk     (memory_clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
