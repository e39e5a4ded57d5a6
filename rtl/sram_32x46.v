// Wrapper of the 32x46 SRAM macro

module sram_32x46 (
    input  wire        clk,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [4:0]  address,
    input  wire [45:0] write_data,
    output wire [45:0] read_data
);

    fakeram_32x46 u_memory (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
