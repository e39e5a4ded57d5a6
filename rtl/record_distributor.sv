// Steers the four streams' head words to the eight slices.
// Each slice has its own round-robin choice among the streams whose head word
// targets it, a one-hot 4:1 mux, a credit counter for the slice's input FIFO,
// and two registers (steer, then flight) that carry the word along the band.
// Every slice can take a word in the same cycle, and a stream's head word goes
// only to the slice it names, so one stream's words keep their order.
module record_distributor #(
    parameter SLICES = 8,
    parameter STREAMS = 4,
    parameter CREDITS = 8
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       scan_en,

    input  wire [STREAMS*SLICES-1:0]  head_request,
    input  wire [STREAMS*256-1:0]     head_data,
    input  wire [STREAMS*16-1:0]      head_meta,
    output wire [STREAMS-1:0]         head_taken,

    output wire [SLICES-1:0]          slice_valid,
    output wire [SLICES*256-1:0]      slice_data,
    output wire [SLICES*16-1:0]       slice_meta,
    input  wire [SLICES-1:0]          slice_credit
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


    localparam COUNT_BITS = $clog2(CREDITS + 1);
    localparam POINTER_BITS = $clog2(STREAMS);

    wire [STREAMS-1:0] taken_by_slice [0:SLICES-1];

    genvar s;
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : g_slice
            reg  [COUNT_BITS-1:0]   credits;
            reg                     credit_return;
            reg  [POINTER_BITS-1:0] last_stream;
            reg  [STREAMS-1:0]      request;
            reg  [STREAMS-1:0]      grant;
            reg  [POINTER_BITS-1:0] grant_index;
            reg  [255:0]            mux_data;
            reg  [15:0]             mux_meta;
            reg                     steer_valid;
            reg  [255:0]            steer_data;
            reg  [15:0]             steer_meta;
            reg                     flight_valid;
            reg  [255:0]            flight_data;
            reg  [15:0]             flight_meta;
            wire                    steer_clk;
            wire                    flight_clk;

            // requests for this slice
            always @(*) begin
                for (int n = 0; n < STREAMS; n = n + 1)
                    request[n] = head_request[n*SLICES + s];
            end

            // round-robin from the stream after the last one served
            always @(*) begin
                grant = {STREAMS{1'b0}};
                grant_index = last_stream;
                for (int k = 1; k <= STREAMS; k = k + 1) begin
                    reg [POINTER_BITS-1:0] candidate;
                    candidate = last_stream + k[POINTER_BITS-1:0];
                    if (request[candidate] && (grant == {STREAMS{1'b0}}) && (credits != {COUNT_BITS{1'b0}})) begin
                        grant[candidate] = 1'b1;
                        grant_index = candidate;
                    end
                end
            end

            wire granted = |grant;

            assign taken_by_slice[s] = grant;

            // one-hot 4:1 mux
            always @(*) begin
                mux_data = 256'd0;
                mux_meta = 16'd0;
                for (int n = 0; n < STREAMS; n = n + 1) begin
                    mux_data = mux_data | (head_data[n*256 +: 256] & {256{grant[n]}});
                    mux_meta = mux_meta | (head_meta[n*16 +: 16] & {16{grant[n]}});
                end
            end

            // credits and control
            // The returned credit is registered in the band, which makes the
            // credit loop five cycles, inside the slice's eight FIFO entries.
            always @(posedge clk) begin
                if (reset) begin
                    credits <= CREDITS[COUNT_BITS-1:0];
                    credit_return <= 1'b0;
                    last_stream <= {POINTER_BITS{1'b0}};
                    steer_valid <= 1'b0;
                    flight_valid <= 1'b0;
                end else begin
                    credits <= credits - {{(COUNT_BITS-1){1'b0}}, granted} + {{(COUNT_BITS-1){1'b0}}, credit_return};
                    credit_return <= slice_credit[s];
                    if (granted)
                        last_stream <= grant_index;
                    steer_valid <= granted;
                    flight_valid <= steer_valid;
                end
            end

            // steer and flight registers
            clock_gate u_steer_gate (
                .clk         (clk),
                .enable      (granted),
                .test_enable (scan_en),
                .gated_clk   (steer_clk)
            );

            always @(posedge steer_clk) begin
                steer_data <= mux_data;
                steer_meta <= mux_meta;
            end

            clock_gate u_flight_gate (
                .clk         (clk),
                .enable      (steer_valid),
                .test_enable (scan_en),
                .gated_clk   (flight_clk)
            );

            always @(posedge flight_clk) begin
                flight_data <= steer_data;
                flight_meta <= steer_meta;
            end

            assign slice_valid[s] = flight_valid;
            assign slice_data[s*256 +: 256] = flight_data;
            assign slice_meta[s*16 +: 16] = flight_meta;

`ifndef SYNTHESIS
            credits_within_fifo: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) credits <= CREDITS);
`endif
        end
    endgenerate

    // a stream is taken by at most one slice, its own
    reg [STREAMS-1:0] taken;

    always @(*) begin
        taken = {STREAMS{1'b0}};
        for (int t = 0; t < SLICES; t = t + 1)
            taken = taken | taken_by_slice[t];
    end

    assign head_taken = taken;

endmodule
