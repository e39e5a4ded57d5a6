// Export slice: COLLECTORS collectors that append records to their messages
// in the message buffer, a drain that copies closed messages into the export
// queue, and the queue's inject side at the slice ports. The append path runs
// from the input register (cycle 4) to the buffer write (cycle 9) and the
// checksum (cycles 10 and 11) without any stall behind the issue stage.

module export_slice #(
    parameter COLLECTORS = 2
) (
    input  wire         clk_core,
    input  wire         clk_inj,
    input  wire         rst_core,
    input  wire         rst_inj,

    // records and configuration, core clock
    input  wire         rec_valid,
    input  wire [255:0] rec_data,
    input  wire [15:0]  rec_meta,
    output wire         rec_credit,
    input  wire [31:0]  export_time,

    // export queue, inject clock
    output wire         queue_pending,
    output wire [5:0]   queue_words,
    input  wire         queue_grant,
    input  wire         queue_credit,
    output wire         queue_valid,
    output wire [255:0] queue_data,
    output wire         queue_sop,
    output wire         queue_eop,
    output wire [4:0]   queue_empty,

    // scan
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [8:0]   scan_out
);

    localparam BUFFER_ADDRESS_BITS = COLLECTORS <= 4 ? 8 : 9;

    // Chains are stitched after placement, so the ports are only tied here.
    assign scan_out = 9'd0;

    // one more reset stage inside the slice
    reg reset_core;
    reg reset_inj;

    always @(posedge clk_core) begin
        reset_core <= rst_core;
    end

    always @(posedge clk_inj) begin
        reset_inj <= rst_inj;
    end

    reg [31:0] export_time_q;
    always @(posedge clk_core) begin
        export_time_q <= export_time;
    end

    // issue stage
    wire                          drain_reading;
    wire [31:0]                   template_valid;
    wire                          template_read_enable;
    wire [4:0]                    template_address;
    wire                          template_write_enable;
    wire [47:0]                   template_write_data;
    wire [COLLECTORS-1:0]         collector_valid;
    wire [COLLECTORS-1:0]         other_busy;
    wire [COLLECTORS-1:0]         flush_pending;
    wire [COLLECTORS-1:0]         message_empty;
    wire [COLLECTORS*11-1:0]      byte_count;
    wire [COLLECTORS*3-1:0]       set_count;
    wire                          staging_valid;
    wire [2:0]                    staging_collector;
    wire                          staging_write;
    wire                          commit_load;
    wire                          flush_set;
    wire [2:0]                    config_collector;
    wire [255:0]                  config_data;
    wire [COLLECTORS-1:0]         set_header_pending;
    wire                          slot_valid_s5;
    wire                          slot_header_s5;
    wire [2:0]                    slot_collector_s5;
    wire [255:0]                  slot_data_s5;

    slice_ingress #(
        .COLLECTORS (COLLECTORS)
    ) u_ingress (
        .clk                   (clk_core),
        .reset                 (reset_core),
        .scan_en               (scan_en),
        .rec_valid             (rec_valid),
        .rec_data              (rec_data),
        .rec_meta              (rec_meta),
        .rec_credit            (rec_credit),
        .drain_reading         (drain_reading),
        .template_valid        (template_valid),
        .template_read_enable  (template_read_enable),
        .template_address      (template_address),
        .template_write_enable (template_write_enable),
        .template_write_data   (template_write_data),
        .collector_valid       (collector_valid),
        .other_busy            (other_busy),
        .flush_pending         (flush_pending),
        .message_empty         (message_empty),
        .byte_count            (byte_count),
        .set_count             (set_count),
        .staging_valid         (staging_valid),
        .staging_collector     (staging_collector),
        .staging_write         (staging_write),
        .commit_load           (commit_load),
        .flush_set             (flush_set),
        .config_collector      (config_collector),
        .config_data           (config_data),
        .set_header_pending    (set_header_pending),
        .slot_valid_s5         (slot_valid_s5),
        .slot_header_s5        (slot_header_s5),
        .slot_collector_s5     (slot_collector_s5),
        .slot_data_s5          (slot_data_s5)
    );

    // template read, cycle 5
    wire [31:0] template_mask;
    wire [5:0]  template_length;
    wire [7:0]  template_id;

    template_table u_templates (
        .clk             (clk_core),
        .reset           (reset_core),
        .scan_en         (scan_en),
        .read_enable     (template_read_enable),
        .address         (template_address),
        .write_enable    (template_write_enable),
        .write_data      (template_write_data),
        .template_mask   (template_mask),
        .template_length (template_length),
        .template_id     (template_id),
        .template_valid  (template_valid)
    );

    // offsets and closes, cycle 6
    wire [COLLECTORS-1:0]    timer_expired;
    wire                     slot_valid_s6;
    wire [4:0]               slot_offset;
    wire                     slot_append;
    wire [COLLECTORS*8-1:0]  first_id;
    wire [COLLECTORS*30-1:0] set_position;
    wire [COLLECTORS-1:0]    close;
    wire [COLLECTORS-1:0]    slot_seen;
    wire [COLLECTORS-1:0]    record_seen;
    wire [COLLECTORS-1:0]    flush_clear;
    wire                     slot_valid_s7;
    wire [2:0]               slot_collector_s7;
    wire [4:0]               slot_offset_s7;
    wire [5:0]               slot_length_s7;
    wire                     slot_first_s7;
    wire [4:0]               slot_word_s7;
    wire                     slot_half_s7;
    wire                     close_valid_s7;
    wire [2:0]               close_collector_s7;
    wire                     close_half_s7;

    offset_tracker #(
        .COLLECTORS (COLLECTORS)
    ) u_offsets (
        .clk                (clk_core),
        .reset              (reset_core),
        .slot_valid_s5      (slot_valid_s5),
        .slot_header_s5     (slot_header_s5),
        .slot_collector_s5  (slot_collector_s5),
        .template_length    (template_length),
        .template_id        (template_id),
        .other_busy         (other_busy),
        .flush_pending      (flush_pending),
        .timer_expired      (timer_expired),
        .set_header_pending (set_header_pending),
        .slot_valid_s6      (slot_valid_s6),
        .slot_offset        (slot_offset),
        .slot_append        (slot_append),
        .byte_count         (byte_count),
        .set_count          (set_count),
        .first_id           (first_id),
        .set_position       (set_position),
        .message_empty      (message_empty),
        .close              (close),
        .slot_seen          (slot_seen),
        .record_seen        (record_seen),
        .flush_clear        (flush_clear),
        .slot_valid_s7      (slot_valid_s7),
        .slot_collector_s7  (slot_collector_s7),
        .slot_offset_s7     (slot_offset_s7),
        .slot_length_s7     (slot_length_s7),
        .slot_first_s7      (slot_first_s7),
        .slot_word_s7       (slot_word_s7),
        .slot_half_s7       (slot_half_s7),
        .close_valid_s7     (close_valid_s7),
        .close_collector_s7 (close_collector_s7),
        .close_half_s7      (close_half_s7)
    );

    // crossbar, cycles 6 and 7
    wire [255:0] rotated_s8;

    byte_compactor u_compactor (
        .clk            (clk_core),
        .reset          (reset_core),
        .scan_en        (scan_en),
        .slot_valid_s5  (slot_valid_s5),
        .slot_header_s5 (slot_header_s5),
        .slot_data_s5   (slot_data_s5),
        .template_mask  (template_mask),
        .template_id    (template_id),
        .slot_valid_s6  (slot_valid_s6),
        .slot_offset    (slot_offset),
        .slot_append    (slot_append),
        .slot_valid_s7  (slot_valid_s7),
        .rotated_s8     (rotated_s8)
    );

    // merge, cycle 8, and the buffer write, cycle 9
    wire [COLLECTORS*240-1:0]     seed;
    wire [COLLECTORS*256-1:0]     residue;
    wire                          slot_valid_s8;
    wire [2:0]                    slot_collector_s8;
    wire                          close_valid_s8;
    wire [2:0]                    close_collector_s8;
    wire                          close_half_s8;
    wire                          write_valid_s9;
    wire [BUFFER_ADDRESS_BITS-1:0] write_address_s9;
    wire [255:0]                  write_data_s9;

    collector_merge #(
        .COLLECTORS   (COLLECTORS),
        .ADDRESS_BITS (BUFFER_ADDRESS_BITS)
    ) u_merge (
        .clk                (clk_core),
        .reset              (reset_core),
        .scan_en            (scan_en),
        .slot_valid_s7      (slot_valid_s7),
        .slot_collector_s7  (slot_collector_s7),
        .slot_offset_s7     (slot_offset_s7),
        .slot_length_s7     (slot_length_s7),
        .slot_first_s7      (slot_first_s7),
        .slot_word_s7       (slot_word_s7),
        .slot_half_s7       (slot_half_s7),
        .close_valid_s7     (close_valid_s7),
        .close_collector_s7 (close_collector_s7),
        .close_half_s7      (close_half_s7),
        .rotated_s8         (rotated_s8),
        .seed               (seed),
        .residue            (residue),
        .slot_valid_s8      (slot_valid_s8),
        .slot_collector_s8  (slot_collector_s8),
        .close_valid_s8     (close_valid_s8),
        .close_collector_s8 (close_collector_s8),
        .close_half_s8      (close_half_s8),
        .write_valid_s9     (write_valid_s9),
        .write_address_s9   (write_address_s9),
        .write_data_s9      (write_data_s9)
    );

    // collector registers, snapshots and checksums
    wire                       drain_done;
    wire [2:0]                 drain_done_collector;
    wire                       closed_valid;
    wire [2:0]                 closed_collector;
    wire                       closed_half;
    wire [COLLECTORS*11-1:0]   snap_bytes;
    wire [COLLECTORS*32-1:0]   snap_sequence;
    wire [COLLECTORS*3-1:0]    snap_sets;
    wire [COLLECTORS*8-1:0]    snap_first_id;
    wire [COLLECTORS*30-1:0]   snap_set_position;
    wire [COLLECTORS*44-1:0]   snap_set_length;
    wire [COLLECTORS*16-1:0]   snap_checksum;
    wire [COLLECTORS*256-1:0]  closing_residue;
    wire [COLLECTORS*496-1:0]  header;

    collector_state #(
        .COLLECTORS (COLLECTORS)
    ) u_collectors (
        .clk                  (clk_core),
        .reset                (reset_core),
        .scan_en              (scan_en),
        .staging_write        (staging_write),
        .commit_load          (commit_load),
        .flush_set            (flush_set),
        .config_collector     (config_collector),
        .config_data          (config_data),
        .staging_valid        (staging_valid),
        .staging_collector    (staging_collector),
        .close                (close),
        .slot_seen            (slot_seen),
        .record_seen          (record_seen),
        .flush_clear          (flush_clear),
        .byte_count           (byte_count),
        .set_count            (set_count),
        .first_id             (first_id),
        .set_position         (set_position),
        .slot_valid_s8        (slot_valid_s8),
        .slot_collector_s8    (slot_collector_s8),
        .rotated_s8           (rotated_s8),
        .close_valid_s8       (close_valid_s8),
        .close_collector_s8   (close_collector_s8),
        .close_half_s8        (close_half_s8),
        .residue              (residue),
        .drain_done           (drain_done),
        .drain_done_collector (drain_done_collector),
        .closed_valid         (closed_valid),
        .closed_collector     (closed_collector),
        .closed_half          (closed_half),
        .snap_bytes           (snap_bytes),
        .snap_sequence        (snap_sequence),
        .snap_sets            (snap_sets),
        .snap_first_id        (snap_first_id),
        .snap_set_position    (snap_set_position),
        .snap_set_length      (snap_set_length),
        .snap_checksum        (snap_checksum),
        .closing_residue      (closing_residue),
        .header               (header),
        .seed                 (seed),
        .collector_valid      (collector_valid),
        .other_busy           (other_busy),
        .flush_pending        (flush_pending),
        .timer_expired        (timer_expired)
    );

    // message buffer
    wire                           drain_read_request;
    wire [BUFFER_ADDRESS_BITS-1:0] drain_read_address;
    wire                           drain_read_accept;
    wire                           drain_read_data_valid;
    wire [255:0]                   drain_read_data;

    message_buffer #(
        .ADDRESS_BITS (BUFFER_ADDRESS_BITS)
    ) u_buffer (
        .clk             (clk_core),
        .reset           (reset_core),
        .scan_en         (scan_en),
        .write_valid     (write_valid_s9),
        .write_address   (write_address_s9),
        .write_data      (write_data_s9),
        .read_request    (drain_read_request),
        .read_address    (drain_read_address),
        .read_accept     (drain_read_accept),
        .read_data_valid (drain_read_data_valid),
        .read_data       (drain_read_data)
    );

    // drain
    wire         queue_write_valid;
    wire [255:0] queue_write_data;
    wire         queue_write_ready;
    wire         queue_commit_valid;
    wire [5:0]   queue_commit_words;
    wire [4:0]   queue_commit_empty;
    wire         queue_commit_ready;
    wire         queue_clearing;

    drain_engine #(
        .COLLECTORS          (COLLECTORS),
        .BUFFER_ADDRESS_BITS (BUFFER_ADDRESS_BITS)
    ) u_drain (
        .clk                   (clk_core),
        .reset                 (reset_core),
        .scan_en               (scan_en),
        .closed_valid          (closed_valid),
        .closed_collector      (closed_collector),
        .closed_half           (closed_half),
        .snap_bytes            (snap_bytes),
        .snap_sequence         (snap_sequence),
        .snap_sets             (snap_sets),
        .snap_first_id         (snap_first_id),
        .snap_set_position     (snap_set_position),
        .snap_set_length       (snap_set_length),
        .snap_checksum         (snap_checksum),
        .closing_residue       (closing_residue),
        .header                (header),
        .export_time           (export_time_q),
        .drain_done            (drain_done),
        .drain_done_collector  (drain_done_collector),
        .drain_reading         (drain_reading),
        .drain_read_request    (drain_read_request),
        .drain_read_address    (drain_read_address),
        .drain_read_accept     (drain_read_accept),
        .drain_read_data_valid (drain_read_data_valid),
        .drain_read_data       (drain_read_data),
        .queue_write_valid     (queue_write_valid),
        .queue_write_data      (queue_write_data),
        .queue_write_ready     (queue_write_ready),
        .queue_commit_valid    (queue_commit_valid),
        .queue_commit_words    (queue_commit_words),
        .queue_commit_empty    (queue_commit_empty),
        .queue_commit_ready    (queue_commit_ready),
        .queue_clearing        (queue_clearing)
    );

    // export queue
    export_queue u_queue (
        .clk_core           (clk_core),
        .clk_inj            (clk_inj),
        .rst_core           (reset_core),
        .rst_inj            (reset_inj),
        .scan_en            (scan_en),
        .queue_write_valid  (queue_write_valid),
        .queue_write_data   (queue_write_data),
        .queue_write_ready  (queue_write_ready),
        .queue_commit_valid (queue_commit_valid),
        .queue_commit_words (queue_commit_words),
        .queue_commit_empty (queue_commit_empty),
        .queue_commit_ready (queue_commit_ready),
        .queue_clearing     (queue_clearing),
        .queue_pending      (queue_pending),
        .queue_words        (queue_words),
        .queue_grant        (queue_grant),
        .queue_credit       (queue_credit),
        .queue_valid        (queue_valid),
        .queue_data         (queue_data),
        .queue_sop          (queue_sop),
        .queue_eop          (queue_eop),
        .queue_empty        (queue_empty)
    );

endmodule
