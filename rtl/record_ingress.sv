// Record stream ingress: a two-entry skid buffer under the stream's pins.
// The entries capture the pins with no logic in front of them, and ready is a
// flop computed from the next occupancy, so both port budgets see a bare flop.
// The head word is decoded for the distributor: words for a slice wait there,
// export-time packets go to the top's configuration, and the rest is dropped.
module record_ingress #(
    parameter STREAM = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         rec_valid,
    input  wire [255:0] rec_data,
    input  wire [15:0]  rec_meta,
    output reg          rec_ready,

    output wire [7:0]   head_request,
    output wire [255:0] head_data,
    output wire [15:0]  head_meta,
    input  wire         head_taken,

    output wire         time_write,
    output wire [31:0]  time_value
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


    localparam KIND_RECORD = 2'd0;
    localparam KIND_CONFIGURATION = 2'd1;
    localparam OPCODE_FLUSH = 3'd3;
    localparam OPCODE_EXPORT_TIME = 3'd4;

    reg  [1:0]   count;
    reg          write_pointer;
    reg          read_pointer;
    wire [255:0] entry_data [0:1];
    wire [15:0]  entry_meta [0:1];
    wire [7:0]   entry_request [0:1];
    wire [1:0]   entry_for_top;

    // skid entries
    wire push = rec_valid & rec_ready;
    wire [1:0] entry_write = {push & write_pointer, push & ~write_pointer};

    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_entry
            reg  [255:0] data;
            reg  [15:0]  meta;
            wire         entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_write[e]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= rec_data;
                meta <= rec_meta;
            end

            // Each entry is decoded on its own so that the head's request is
            // one small mux behind the read pointer.
            wire [1:0] kind = meta[12:11];
            wire [2:0] opcode = meta[15:13];
            wire       is_record = (kind == KIND_RECORD);
            wire       is_configuration = (kind == KIND_CONFIGURATION) && (STREAM == 0);
            wire       for_slice = is_record | (is_configuration & (opcode <= OPCODE_FLUSH));

            assign entry_data[e] = data;
            assign entry_meta[e] = meta;
            assign entry_request[e] = {8{for_slice}} & (8'd1 << meta[5:3]);
            assign entry_for_top[e] = is_configuration & (opcode == OPCODE_EXPORT_TIME);
        end
    endgenerate

    // head of the buffer
    wire       occupied = (count != 2'd0);
    wire [7:0] request = entry_request[read_pointer];
    wire       for_slice = (request != 8'd0);
    wire       for_top = entry_for_top[read_pointer];

    assign head_request = {8{occupied}} & request;
    assign head_meta = entry_meta[read_pointer];
    assign head_data = entry_data[read_pointer];

    assign time_write = occupied & for_top;
    assign time_value = head_data[31:0];

    // Everything that is neither for a slice nor for the top leaves at once.
    wire pop = occupied & (~for_slice | head_taken);

    // occupancy and ready
    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (reset) begin
            count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            rec_ready <= 1'b0;
        end else begin
            count <= count_next;
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer ^ pop;
            rec_ready <= (count_next != 2'd2);
        end
    end

`ifndef SYNTHESIS
    skid_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) push |-> count != 2'd2);
    taken_only_when_offered: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) head_taken |-> head_request != 8'd0);
`endif

endmodule
