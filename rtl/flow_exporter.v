// Top of the flow-telemetry export engine: four record streams in, eight
// export slices, one export bus out.
module flow_exporter (
    input  wire         rec0_valid,
    input  wire [255:0] rec0_data,
    input  wire [15:0]  rec0_meta,
    output wire         rec0_ready,

    input  wire         rec1_valid,
    input  wire [255:0] rec1_data,
    input  wire [15:0]  rec1_meta,
    output wire         rec1_ready,

    input  wire         rec2_valid,
    input  wire [255:0] rec2_data,
    input  wire [15:0]  rec2_meta,
    output wire         rec2_ready,

    input  wire         rec3_valid,
    input  wire [255:0] rec3_data,
    input  wire [15:0]  rec3_meta,
    output wire         rec3_ready,

    output wire         exp_valid,
    output wire [255:0] exp_data,
    output wire         exp_sop,
    output wire         exp_eop,
    output wire [4:0]   exp_empty,
    input  wire         exp_ready,

    input  wire         clk_core,
    input  wire         clk_inj,
    input  wire         rst_core_n,
    input  wire         rst_inj_n,
    input  wire         scan_en,
    input  wire [77:0]  scan_in,
    output wire [77:0]  scan_out
);

    localparam SLICES = 8;
    localparam STREAMS = 4;

    wire                       rst_core;
    wire                       rst_inj;

    wire [STREAMS*SLICES-1:0]  head_request;
    wire [STREAMS*256-1:0]     head_data;
    wire [STREAMS*16-1:0]      head_meta;
    wire [STREAMS-1:0]         head_taken;
    wire                       time_write;
    wire [31:0]                time_value;

    wire [SLICES-1:0]          slice_rec_valid;
    wire [SLICES*256-1:0]      slice_rec_data;
    wire [SLICES*16-1:0]       slice_rec_meta;
    wire [SLICES-1:0]          slice_rec_credit;
    wire [SLICES*32-1:0]       slice_export_time;

    wire [SLICES-1:0]          queue_pending;
    wire [SLICES*6-1:0]        queue_words;
    wire [SLICES-1:0]          queue_grant;
    wire [SLICES-1:0]          queue_credit;
    wire [SLICES-1:0]          queue_valid;
    wire [SLICES*256-1:0]      queue_data;
    wire [SLICES-1:0]          queue_sop;
    wire [SLICES-1:0]          queue_eop;
    wire [SLICES*5-1:0]        queue_empty;

    // resets
    reset_sync u_reset_core (
        .clk     (clk_core),
        .reset_n (rst_core_n),
        .reset   (rst_core)
    );

    reset_sync u_reset_inj (
        .clk     (clk_inj),
        .reset_n (rst_inj_n),
        .reset   (rst_inj)
    );

    // record streams
    record_ingress #(
        .STREAM (0)
    ) u_ingress_0 (
        .clk          (clk_core),
        .reset        (rst_core),
        .scan_en      (scan_en),
        .rec_valid    (rec0_valid),
        .rec_data     (rec0_data),
        .rec_meta     (rec0_meta),
        .rec_ready    (rec0_ready),
        .head_request (head_request[0 +: 8]),
        .head_data    (head_data[0 +: 256]),
        .head_meta    (head_meta[0 +: 16]),
        .head_taken   (head_taken[0]),
        .time_write   (time_write),
        .time_value   (time_value)
    );

    record_ingress #(
        .STREAM (1)
    ) u_ingress_1 (
        .clk          (clk_core),
        .reset        (rst_core),
        .scan_en      (scan_en),
        .rec_valid    (rec1_valid),
        .rec_data     (rec1_data),
        .rec_meta     (rec1_meta),
        .rec_ready    (rec1_ready),
        .head_request (head_request[8 +: 8]),
        .head_data    (head_data[256 +: 256]),
        .head_meta    (head_meta[16 +: 16]),
        .head_taken   (head_taken[1]),
        .time_write   (),
        .time_value   ()
    );

    record_ingress #(
        .STREAM (2)
    ) u_ingress_2 (
        .clk          (clk_core),
        .reset        (rst_core),
        .scan_en      (scan_en),
        .rec_valid    (rec2_valid),
        .rec_data     (rec2_data),
        .rec_meta     (rec2_meta),
        .rec_ready    (rec2_ready),
        .head_request (head_request[16 +: 8]),
        .head_data    (head_data[512 +: 256]),
        .head_meta    (head_meta[32 +: 16]),
        .head_taken   (head_taken[2]),
        .time_write   (),
        .time_value   ()
    );

    record_ingress #(
        .STREAM (3)
    ) u_ingress_3 (
        .clk          (clk_core),
        .reset        (rst_core),
        .scan_en      (scan_en),
        .rec_valid    (rec3_valid),
        .rec_data     (rec3_data),
        .rec_meta     (rec3_meta),
        .rec_ready    (rec3_ready),
        .head_request (head_request[24 +: 8]),
        .head_data    (head_data[768 +: 256]),
        .head_meta    (head_meta[48 +: 16]),
        .head_taken   (head_taken[3]),
        .time_write   (),
        .time_value   ()
    );

    record_distributor u_distributor (
        .clk          (clk_core),
        .reset        (rst_core),
        .scan_en      (scan_en),
        .head_request (head_request),
        .head_data    (head_data),
        .head_meta    (head_meta),
        .head_taken   (head_taken),
        .slice_valid  (slice_rec_valid),
        .slice_data   (slice_rec_data),
        .slice_meta   (slice_rec_meta),
        .slice_credit (slice_rec_credit)
    );

    top_config u_config (
        .clk         (clk_core),
        .reset       (rst_core),
        .scan_en     (scan_en),
        .time_write  (time_write),
        .time_value  (time_value),
        .export_time (slice_export_time)
    );

    // export bus
    export_arbiter u_arbiter (
        .clk           (clk_inj),
        .reset         (rst_inj),
        .scan_en       (scan_en),
        .queue_pending (queue_pending),
        .queue_words   (queue_words),
        .queue_grant   (queue_grant),
        .queue_credit  (queue_credit),
        .queue_valid   (queue_valid),
        .queue_data    (queue_data),
        .queue_sop     (queue_sop),
        .queue_eop     (queue_eop),
        .queue_empty   (queue_empty),
        .exp_valid     (exp_valid),
        .exp_data      (exp_data),
        .exp_sop       (exp_sop),
        .exp_eop       (exp_eop),
        .exp_empty     (exp_empty),
        .exp_ready     (exp_ready)
    );

    // slices
    // Slices 0 to 3 form the north row and 4 to 7 the south row; slice s
    // stands in column s mod 4, counted from the west, which sets its
    // export-time register and its stages on the export chain.
    export_slice u_slice_0 (
        .clk_core      (clk_core),
        .clk_inj       (clk_inj),
        .rst_core      (rst_core),
        .rst_inj       (rst_inj),
        .rec_valid     (slice_rec_valid[0]),
        .rec_data      (slice_rec_data[0 +: 256]),
        .rec_meta      (slice_rec_meta[0 +: 16]),
        .rec_credit    (slice_rec_credit[0]),
        .export_time   (slice_export_time[0 +: 32]),
        .queue_pending (queue_pending[0]),
        .queue_words   (queue_words[0 +: 6]),
        .queue_grant   (queue_grant[0]),
        .queue_credit  (queue_credit[0]),
        .queue_valid   (queue_valid[0]),
        .queue_data    (queue_data[0 +: 256]),
        .queue_sop     (queue_sop[0]),
        .queue_eop     (queue_eop[0]),
        .queue_empty   (queue_empty[0 +: 5]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[0 +: 9]),
        .scan_out      (scan_out[0 +: 9])
    );

    export_slice u_slice_1 (
        .clk_core      (clk_core),
        .clk_inj       (clk_inj),
        .rst_core      (rst_core),
        .rst_inj       (rst_inj),
        .rec_valid     (slice_rec_valid[1]),
        .rec_data      (slice_rec_data[256 +: 256]),
        .rec_meta      (slice_rec_meta[16 +: 16]),
        .rec_credit    (slice_rec_credit[1]),
        .export_time   (slice_export_time[32 +: 32]),
        .queue_pending (queue_pending[1]),
        .queue_words   (queue_words[6 +: 6]),
        .queue_grant   (queue_grant[1]),
        .queue_credit  (queue_credit[1]),
        .queue_valid   (queue_valid[1]),
        .queue_data    (queue_data[256 +: 256]),
        .queue_sop     (queue_sop[1]),
        .queue_eop     (queue_eop[1]),
        .queue_empty   (queue_empty[5 +: 5]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[9 +: 9]),
        .scan_out      (scan_out[9 +: 9])
    );

    export_slice u_slice_2 (
        .clk_core      (clk_core),
        .clk_inj       (clk_inj),
        .rst_core      (rst_core),
        .rst_inj       (rst_inj),
        .rec_valid     (slice_rec_valid[2]),
        .rec_data      (slice_rec_data[512 +: 256]),
        .rec_meta      (slice_rec_meta[32 +: 16]),
        .rec_credit    (slice_rec_credit[2]),
        .export_time   (slice_export_time[64 +: 32]),
        .queue_pending (queue_pending[2]),
        .queue_words   (queue_words[12 +: 6]),
        .queue_grant   (queue_grant[2]),
        .queue_credit  (queue_credit[2]),
        .queue_valid   (queue_valid[2]),
        .queue_data    (queue_data[512 +: 256]),
        .queue_sop     (queue_sop[2]),
        .queue_eop     (queue_eop[2]),
        .queue_empty   (queue_empty[10 +: 5]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[18 +: 9]),
        .scan_out      (scan_out[18 +: 9])
    );

    export_slice u_slice_3 (
        .clk_core      (clk_core),
        .clk_inj       (clk_inj),
        .rst_core      (rst_core),
        .rst_inj       (rst_inj),
        .rec_valid     (slice_rec_valid[3]),
        .rec_data      (slice_rec_data[768 +: 256]),
        .rec_meta      (slice_rec_meta[48 +: 16]),
        .rec_credit    (slice_rec_credit[3]),
        .export_time   (slice_export_time[96 +: 32]),
        .queue_pending (queue_pending[3]),
        .queue_words   (queue_words[18 +: 6]),
        .queue_grant   (queue_grant[3]),
        .queue_credit  (queue_credit[3]),
        .queue_valid   (queue_valid[3]),
        .queue_data    (queue_data[768 +: 256]),
        .queue_sop     (queue_sop[3]),
        .queue_eop     (queue_eop[3]),
        .queue_empty   (queue_empty[15 +: 5]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[27 +: 9]),
        .scan_out      (scan_out[27 +: 9])
    );

    export_slice u_slice_4 (
        .clk_core      (clk_core),
        .clk_inj       (clk_inj),
        .rst_core      (rst_core),
        .rst_inj       (rst_inj),
        .rec_valid     (slice_rec_valid[4]),
        .rec_data      (slice_rec_data[1024 +: 256]),
        .rec_meta      (slice_rec_meta[64 +: 16]),
        .rec_credit    (slice_rec_credit[4]),
        .export_time   (slice_export_time[128 +: 32]),
        .queue_pending (queue_pending[4]),
        .queue_words   (queue_words[24 +: 6]),
        .queue_grant   (queue_grant[4]),
        .queue_credit  (queue_credit[4]),
        .queue_valid   (queue_valid[4]),
        .queue_data    (queue_data[1024 +: 256]),
        .queue_sop     (queue_sop[4]),
        .queue_eop     (queue_eop[4]),
        .queue_empty   (queue_empty[20 +: 5]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[36 +: 9]),
        .scan_out      (scan_out[36 +: 9])
    );

    export_slice u_slice_5 (
        .clk_core      (clk_core),
        .clk_inj       (clk_inj),
        .rst_core      (rst_core),
        .rst_inj       (rst_inj),
        .rec_valid     (slice_rec_valid[5]),
        .rec_data      (slice_rec_data[1280 +: 256]),
        .rec_meta      (slice_rec_meta[80 +: 16]),
        .rec_credit    (slice_rec_credit[5]),
        .export_time   (slice_export_time[160 +: 32]),
        .queue_pending (queue_pending[5]),
        .queue_words   (queue_words[30 +: 6]),
        .queue_grant   (queue_grant[5]),
        .queue_credit  (queue_credit[5]),
        .queue_valid   (queue_valid[5]),
        .queue_data    (queue_data[1280 +: 256]),
        .queue_sop     (queue_sop[5]),
        .queue_eop     (queue_eop[5]),
        .queue_empty   (queue_empty[25 +: 5]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[45 +: 9]),
        .scan_out      (scan_out[45 +: 9])
    );

    export_slice u_slice_6 (
        .clk_core      (clk_core),
        .clk_inj       (clk_inj),
        .rst_core      (rst_core),
        .rst_inj       (rst_inj),
        .rec_valid     (slice_rec_valid[6]),
        .rec_data      (slice_rec_data[1536 +: 256]),
        .rec_meta      (slice_rec_meta[96 +: 16]),
        .rec_credit    (slice_rec_credit[6]),
        .export_time   (slice_export_time[192 +: 32]),
        .queue_pending (queue_pending[6]),
        .queue_words   (queue_words[36 +: 6]),
        .queue_grant   (queue_grant[6]),
        .queue_credit  (queue_credit[6]),
        .queue_valid   (queue_valid[6]),
        .queue_data    (queue_data[1536 +: 256]),
        .queue_sop     (queue_sop[6]),
        .queue_eop     (queue_eop[6]),
        .queue_empty   (queue_empty[30 +: 5]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[54 +: 9]),
        .scan_out      (scan_out[54 +: 9])
    );

    export_slice u_slice_7 (
        .clk_core      (clk_core),
        .clk_inj       (clk_inj),
        .rst_core      (rst_core),
        .rst_inj       (rst_inj),
        .rec_valid     (slice_rec_valid[7]),
        .rec_data      (slice_rec_data[1792 +: 256]),
        .rec_meta      (slice_rec_meta[112 +: 16]),
        .rec_credit    (slice_rec_credit[7]),
        .export_time   (slice_export_time[224 +: 32]),
        .queue_pending (queue_pending[7]),
        .queue_words   (queue_words[42 +: 6]),
        .queue_grant   (queue_grant[7]),
        .queue_credit  (queue_credit[7]),
        .queue_valid   (queue_valid[7]),
        .queue_data    (queue_data[1792 +: 256]),
        .queue_sop     (queue_sop[7]),
        .queue_eop     (queue_eop[7]),
        .queue_empty   (queue_empty[35 +: 5]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[63 +: 9]),
        .scan_out      (scan_out[63 +: 9])
    );

    // The top's own chains are stitched after placement.
    assign scan_out[77:72] = 6'd0;

endmodule
