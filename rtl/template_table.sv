// Template table: the 32x46 SRAM holding each template's byte mask, length
// and ID, and a valid bit per template in flops. A write is checked in the
// cycle after it (length equal to the mask's popcount, mask not zero), so
// the valid bit changes one cycle after the SRAM word.

module template_table (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    // cycle 4 access
    input  wire        read_enable,
    input  wire [4:0]  address,
    input  wire        write_enable,
    input  wire [47:0] write_data,

    // cycle 5 read data
    output wire [31:0] template_mask,
    output wire [5:0]  template_length,
    output wire [7:0]  template_id,
    output reg  [31:0] template_valid
);

`ifndef SYNTHESIS
    // The checks start once a reset has held this module for twelve cycles in
    // a row, because its state is undefined from power-on until then. From a
    // random power-on state the reset synchronizer's, stretcher's and
    // distribution flops can pulse the reset for up to seven cycles before the
    // port's reset reaches this module.
    reg checks_armed = 1'b0;
    reg [3:0] reset_run = 4'd0;

    always @(posedge clk) begin
        if (reset === 1'b1) begin
            reset_run <= reset_run + {3'd0, reset_run != 4'd15};
            if (reset_run >= 4'd11)
                checks_armed <= 1'b1;
        end else begin
            reset_run <= 4'd0;
        end
    end

    reset_known: assert property (@(posedge clk) checks_armed |-> !$isunknown(reset));
`endif


    wire [45:0] read_data;

    sram_32x46 u_memory (
        .clk          (clk),
        .test_enable  (scan_en),
        .chip_enable  (read_enable || write_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   ({write_data[47:40], write_data[37:32], write_data[31:0]}),
        .read_data    (read_data)
    );

    assign template_mask = read_data[31:0];
    assign template_length = read_data[37:32];
    assign template_id = read_data[45:38];

    // length check, cycle 5
    reg        check_valid;
    reg [4:0]  check_address;
    reg [31:0] check_mask;
    reg [7:0]  check_length;

    always @(posedge clk) begin
        if (reset)
            check_valid <= 1'b0;
        else
            check_valid <= write_enable;
    end

    always @(posedge clk) begin
        if (write_enable) begin
            check_address <= address;
            check_mask <= write_data[31:0];
            check_length <= write_data[39:32];
        end
    end

    reg [5:0] popcount;
    integer i;
    always @(*) begin
        popcount = 6'd0;
        for (i = 0; i < 32; i = i + 1) begin
            popcount = popcount + {5'd0, check_mask[i]};
        end
    end

    wire length_good = check_length == {2'd0, popcount} && check_mask != 32'd0;

    integer t;
    always @(posedge clk) begin
        if (reset)
            template_valid <= 32'd0;
        else if (check_valid) begin
            for (t = 0; t < 32; t = t + 1) begin
                if (check_address == 5'(t))
                    template_valid[t] <= length_good;
            end
        end
    end

`ifndef SYNTHESIS
    // one access of the single port per cycle
    single_access: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        !(read_enable && write_enable));
`endif

endmodule
