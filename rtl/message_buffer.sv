// Message buffer: two 256x128 macros side by side as one 256-bit word, bytes
// 0 to 15 in the west macro and 16 to 31 in the east one, and a second pair
// for five or six collectors, chosen by the top address bit. Appends write in
// cycle 9 and always win the single port; the drain reads in the other cycles.

module message_buffer #(
    parameter ADDRESS_BITS = 8
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    scan_en,

    // append write, cycle 9
    input  wire                    write_valid,
    input  wire [ADDRESS_BITS-1:0] write_address,
    input  wire [255:0]            write_data,

    // drain read
    input  wire                    read_request,
    input  wire [ADDRESS_BITS-1:0] read_address,
    output wire                    read_accept,
    output reg                     read_data_valid,
    output wire [255:0]            read_data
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


    localparam PAIRS = ADDRESS_BITS > 8 ? 2 : 1;

    assign read_accept = read_request && !write_valid;

    wire [ADDRESS_BITS-1:0] address = write_valid ? write_address : read_address;
    wire                    access = write_valid || read_request;

    wire [255:0] pair_data [0:PAIRS-1];

    genvar p;
    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : pair
            wire selected;
            if (PAIRS == 1) begin : only
                assign selected = 1'b1;
            end else begin : upper_bit
                assign selected = address[ADDRESS_BITS-1] == 1'(p);
            end

            sram_256x128 u_west (
                .clk          (clk),
                .test_enable  (scan_en),
                .chip_enable  (access && selected),
                .write_enable (write_valid),
                .address      (address[7:0]),
                .write_data   (write_data[127:0]),
                .read_data    (pair_data[p][127:0])
            );

            sram_256x128 u_east (
                .clk          (clk),
                .test_enable  (scan_en),
                .chip_enable  (access && selected),
                .write_enable (write_valid),
                .address      (address[7:0]),
                .write_data   (write_data[255:128]),
                .read_data    (pair_data[p][255:128])
            );
        end
    endgenerate

    // read data comes from the pair that was read
    generate
        if (PAIRS == 1) begin : one_pair
            assign read_data = pair_data[0];
        end else begin : two_pairs
            reg read_pair;
            always @(posedge clk) begin
                if (read_accept)
                    read_pair <= read_address[ADDRESS_BITS-1];
            end

            assign read_data = read_pair ? pair_data[1] : pair_data[0];
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            read_data_valid <= 1'b0;
        else
            read_data_valid <= read_accept;
    end

`ifndef SYNTHESIS
    // one access of the single port per cycle
    single_access: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        !(write_valid && read_accept));

    // word 0 of a half holds the header and is never written
    no_header_word: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        write_valid |-> write_address[4:0] != 5'd0);
`endif

endmodule
