// Everything a collector keeps beside its byte position and residue: header
// and timeout registers behind the staging register, flush request, inactivity
// timer, the state of the half that is not filling, sequence number, running
// checksum and the snapshot of the closed message that the drain patches from.
// The inactivity timers count ticks of 1,024 cycles from one counter that the
// collectors share.
// The snapshot is taken at the close in cycle 6, its set lengths one cycle
// later, the closing residue as the close marker passes cycle 8 and the
// checksum as it passes cycles 10 and 11.

module collector_state #(
    parameter COLLECTORS = 4
) (
    input  wire                      clk,
    input  wire                      reset,
    input  wire                      scan_en,

    // configuration from the issue stage
    input  wire                      staging_write,
    input  wire                      commit_load,
    input  wire                      flush_set,
    input  wire [2:0]                config_collector,
    input  wire [255:0]              config_data,
    output reg                       staging_valid,
    output reg  [2:0]                staging_collector,

    // open messages and cycle 6 events
    input  wire [COLLECTORS-1:0]     close,
    input  wire [COLLECTORS-1:0]     slot_seen,
    input  wire [COLLECTORS-1:0]     record_seen,
    input  wire [COLLECTORS-1:0]     flush_clear,
    input  wire [COLLECTORS*11-1:0]  byte_count,
    input  wire [COLLECTORS*3-1:0]   set_count,
    input  wire [COLLECTORS*8-1:0]   first_id,
    input  wire [COLLECTORS*30-1:0]  set_position,

    // slot and close marker in cycle 8
    input  wire                      slot_valid_s8,
    input  wire [2:0]                slot_collector_s8,
    input  wire [255:0]              rotated_s8,
    input  wire                      close_valid_s8,
    input  wire [2:0]                close_collector_s8,
    input  wire                      close_half_s8,
    input  wire [COLLECTORS*256-1:0] residue,

    // drain
    input  wire                      drain_done,
    input  wire [2:0]                drain_done_collector,
    output reg                       closed_valid,
    output reg  [2:0]                closed_collector,
    output reg                       closed_half,
    output wire [COLLECTORS*11-1:0]  snap_bytes,
    output wire [COLLECTORS*32-1:0]  snap_sequence,
    output wire [COLLECTORS*3-1:0]   snap_sets,
    output wire [COLLECTORS*8-1:0]   snap_first_id,
    output wire [COLLECTORS*30-1:0]  snap_set_position,
    output wire [COLLECTORS*44-1:0]  snap_set_length,
    output wire [COLLECTORS*16-1:0]  snap_checksum,
    output wire [COLLECTORS*256-1:0] closing_residue,
    output wire [COLLECTORS*496-1:0] header,
    output wire [COLLECTORS*240-1:0] seed,

    // status
    output wire [COLLECTORS-1:0]     collector_valid,
    output wire [COLLECTORS-1:0]     other_busy,
    output wire [COLLECTORS-1:0]     flush_pending,
    output wire [COLLECTORS-1:0]     timer_expired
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


    // staging register for header part 0
    wire staging_clk;
    clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (staging_write),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    reg [255:0] staging_data;

    always @(posedge staging_clk) begin
        staging_data <= config_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            staging_valid <= 1'b0;
            staging_collector <= 3'd0;
        end else if (staging_write) begin
            staging_valid <= 1'b1;
            staging_collector <= config_collector;
        end
    end

    // lane sums, cycle 8: four quarters of four 16-bit lanes
    reg [71:0] lane_parts;
    integer part;
    integer lane;
    always @(*) begin
        lane_parts = 72'd0;
        for (part = 0; part < 4; part = part + 1) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                lane_parts[part*18 +: 18] = lane_parts[part*18 +: 18] + {2'd0, rotated_s8[(part*4+lane)*16 +: 8], rotated_s8[(part*4+lane)*16+8 +: 8]};
            end
        end
    end

    wire s9_clk;
    clock_gate u_s9_gate (
        .clk         (clk),
        .enable      (slot_valid_s8),
        .test_enable (scan_en),
        .gated_clk   (s9_clk)
    );

    reg [71:0] lane_parts_s9;
    reg        slot_valid_s9;
    reg [2:0]  slot_collector_s9;
    reg        close_valid_s9;
    reg [2:0]  close_collector_s9;
    reg        close_half_s9;

    always @(posedge s9_clk) begin
        lane_parts_s9 <= lane_parts;
    end

    // lane sum, cycle 9
    wire s10_clk;
    clock_gate u_s10_gate (
        .clk         (clk),
        .enable      (slot_valid_s9),
        .test_enable (scan_en),
        .gated_clk   (s10_clk)
    );

    reg [19:0] lane_sum_s10;
    reg        slot_valid_s10;
    reg [2:0]  slot_collector_s10;
    reg        close_valid_s10;
    reg [2:0]  close_collector_s10;
    reg        close_half_s10;

    always @(posedge s10_clk) begin
        lane_sum_s10 <= {2'd0, lane_parts_s9[17:0]} + {2'd0, lane_parts_s9[35:18]} + {2'd0, lane_parts_s9[53:36]} + {2'd0, lane_parts_s9[71:54]};
    end

    always @(posedge clk) begin
        if (reset) begin
            slot_valid_s9 <= 1'b0;
            close_valid_s9 <= 1'b0;
            slot_valid_s10 <= 1'b0;
            close_valid_s10 <= 1'b0;
        end else begin
            slot_valid_s9 <= slot_valid_s8;
            close_valid_s9 <= close_valid_s8;
            slot_valid_s10 <= slot_valid_s9;
            close_valid_s10 <= close_valid_s9;
        end
    end

    always @(posedge clk) begin
        slot_collector_s9 <= slot_collector_s8;
        close_collector_s9 <= close_collector_s8;
        close_half_s9 <= close_half_s8;
        slot_collector_s10 <= slot_collector_s9;
        close_collector_s10 <= close_collector_s9;
        close_half_s10 <= close_half_s9;
    end

    // running checksum, cycle 10: one shared adder for the slot's collector.
    // The sum is kept unfolded in 25 bits, enough for 481 lanes of 0xffff, and
    // folded in two steps when it goes into the snapshot (cycles 10 and 11).
    wire [24:0] running_masked [0:COLLECTORS];
    wire [24:0] closing_masked [0:COLLECTORS];
    assign running_masked[0] = 25'd0;
    assign closing_masked[0] = 25'd0;

    wire restart_with_slot = close_valid_s10 && close_collector_s10 == slot_collector_s10;
    wire [24:0] running_sum = (restart_with_slot ? 25'd0 : running_masked[COLLECTORS]) + {5'd0, lane_sum_s10};

    wire [24:0] closing_sum = closing_masked[COLLECTORS];
    reg  [16:0] fold_s11;
    reg         close_valid_s11;
    reg  [2:0]  close_collector_s11;
    reg         close_half_s11;

    always @(posedge clk) begin
        fold_s11 <= {1'b0, closing_sum[15:0]} + {8'd0, closing_sum[24:16]};
        close_collector_s11 <= close_collector_s10;
        close_half_s11 <= close_half_s10;
    end

    wire [15:0] folded = fold_s11[15:0] + {15'd0, fold_s11[16]};

    // handed to the drain when the marker leaves cycle 11
    always @(posedge clk) begin
        if (reset) begin
            close_valid_s11 <= 1'b0;
            closed_valid <= 1'b0;
        end else begin
            close_valid_s11 <= close_valid_s10;
            closed_valid <= close_valid_s11;
        end
    end

    always @(posedge clk) begin
        closed_collector <= close_collector_s11;
        closed_half <= close_half_s11;
    end

    // A commit clears the counters one cycle late, off the issue path. The
    // collector's first record reaches cycle 6 three cycles after the commit.
    reg       commit_late;
    reg [2:0] commit_late_collector;
    always @(posedge clk) begin
        if (reset)
            commit_late <= 1'b0;
        else
            commit_late <= commit_load;
    end

    always @(posedge clk) begin
        commit_late_collector <= config_collector;
    end

    // timeout ticks
    reg [9:0] tick_count;
    always @(posedge clk) begin
        if (reset)
            tick_count <= 10'd0;
        else
            tick_count <= tick_count + 10'd1;
    end

    wire tick = tick_count == 10'd1023;

    genvar c;
    generate
        for (c = 0; c < COLLECTORS; c = c + 1) begin : collector
            wire config_mine = config_collector == 3'(c);
            wire commit_mine = commit_load && config_mine;
            wire commit_late_mine = commit_late && commit_late_collector == 3'(c);

            // header and timeout
            wire header_clk;
            clock_gate u_header_gate (
                .clk         (clk),
                .enable      (commit_mine),
                .test_enable (scan_en),
                .gated_clk   (header_clk)
            );

            reg [495:0] header_word;
            always @(posedge header_clk) begin
                header_word <= {config_data[239:0], staging_data};
            end

            reg        valid;
            reg [15:0] timeout;
            always @(posedge clk) begin
                if (reset) begin
                    valid <= 1'b0;
                    timeout <= 16'd0;
                end else if (commit_mine) begin
                    valid <= 1'b1;
                    timeout <= config_data[255:240];
                end
            end

            // flush request
            reg flush;
            always @(posedge clk) begin
                if (reset)
                    flush <= 1'b0;
                else if (flush_set && config_mine)
                    flush <= 1'b1;
                else if (flush_clear[c])
                    flush <= 1'b0;
            end

            // inactivity timer, restarted by every slot of the collector in cycle 6
            // A restart in the cycle of a tick wins, so that tick is not counted.
            reg [15:0] timer;
            always @(posedge clk) begin
                if (reset)
                    timer <= 16'd0;
                else if (slot_seen[c])
                    timer <= timeout;
                else if (tick && timer != 16'd0)
                    timer <= timer - 16'd1;
            end

            // the half that is not filling is busy from its close until the drain is done
            wire drain_mine = drain_done && drain_done_collector == 3'(c);
            reg busy;
            always @(posedge clk) begin
                if (reset)
                    busy <= 1'b0;
                else if (close[c])
                    busy <= 1'b1;
                else if (drain_mine)
                    busy <= 1'b0;
            end

            // Sequence number: records since the commit, and the count at the start
            // of the open message. A record that closes the message ahead of itself
            // is counted into the next one.
            reg [31:0] record_total;
            reg [31:0] message_start;
            always @(posedge clk) begin
                if (reset || commit_late_mine) begin
                    record_total <= 32'd0;
                    message_start <= 32'd0;
                end else begin
                    if (record_seen[c])
                        record_total <= record_total + 32'd1;
                    if (close[c])
                        message_start <= record_total;
                end
            end

            // snapshot at close
            wire snapshot_clk;
            clock_gate u_snapshot_gate (
                .clk         (clk),
                .enable      (close[c]),
                .test_enable (scan_en),
                .gated_clk   (snapshot_clk)
            );

            reg [10:0] bytes;
            reg [31:0] sequence_number;
            reg [2:0]  sets;
            reg [7:0]  first;
            reg [29:0] positions;

            always @(posedge snapshot_clk) begin
                bytes <= byte_count[c*11 +: 11];
                sequence_number <= message_start;
                sets <= set_count[c*3 +: 3];
                first <= first_id[c*8 +: 8];
                positions <= set_position[c*30 +: 30];
            end

            // set lengths one cycle after the close
            reg length_load;
            always @(posedge clk) begin
                if (reset)
                    length_load <= 1'b0;
                else
                    length_load <= close[c];
            end

            wire length_clk;
            clock_gate u_length_gate (
                .clk         (clk),
                .enable      (length_load),
                .test_enable (scan_en),
                .gated_clk   (length_clk)
            );

            wire [10:0] position_2 = {1'b0, positions[9:0]};
            wire [10:0] position_3 = {1'b0, positions[19:10]};
            wire [10:0] position_4 = {1'b0, positions[29:20]};
            wire [10:0] end_1 = sets >= 3'd2 ? position_2 : bytes;
            wire [10:0] end_2 = sets >= 3'd3 ? position_3 : bytes;
            wire [10:0] end_3 = sets >= 3'd4 ? position_4 : bytes;

            reg [43:0] lengths;
            always @(posedge length_clk) begin
                lengths[10:0] <= end_1 - 11'd58;
                lengths[21:11] <= end_2 - position_2;
                lengths[32:22] <= end_3 - position_3;
                lengths[43:33] <= bytes - position_4;
            end

            // closing residue, copied as the close marker passes cycle 8
            wire residue_copy = close_valid_s8 && close_collector_s8 == 3'(c);
            wire closing_clk;
            clock_gate u_closing_gate (
                .clk         (clk),
                .enable      (residue_copy),
                .test_enable (scan_en),
                .gated_clk   (closing_clk)
            );

            reg [255:0] closing_word;
            always @(posedge closing_clk) begin
                closing_word <= residue[c*256 +: 256];
            end

            // running checksum and its snapshot
            wire slot_mine_s10 = slot_valid_s10 && slot_collector_s10 == 3'(c);
            wire close_mine_s10 = close_valid_s10 && close_collector_s10 == 3'(c);

            reg [24:0] running;
            always @(posedge clk) begin
                if (reset || commit_late_mine)
                    running <= 25'd0;
                else if (slot_mine_s10)
                    running <= running_sum;
                else if (close_mine_s10)
                    running <= 25'd0;
            end

            assign running_masked[c+1] = running_masked[c] | ({25{slot_mine_s10}} & running);
            assign closing_masked[c+1] = closing_masked[c] | ({25{close_mine_s10}} & running);

            wire close_mine_s11 = close_valid_s11 && close_collector_s11 == 3'(c);
            wire checksum_clk;
            clock_gate u_checksum_gate (
                .clk         (clk),
                .enable      (close_mine_s11),
                .test_enable (scan_en),
                .gated_clk   (checksum_clk)
            );

            reg [15:0] checksum;
            always @(posedge checksum_clk) begin
                checksum <= folded;
            end

            // outputs
            assign header[c*496 +: 496] = header_word;
            assign seed[c*240 +: 240] = header_word[495:256];
            assign collector_valid[c] = valid;
            assign other_busy[c] = busy;
            assign flush_pending[c] = flush;
            assign timer_expired[c] = timeout != 16'd0 && timer == 16'd0;
            assign snap_bytes[c*11 +: 11] = bytes;
            assign snap_sequence[c*32 +: 32] = sequence_number;
            assign snap_sets[c*3 +: 3] = sets;
            assign snap_first_id[c*8 +: 8] = first;
            assign snap_set_position[c*30 +: 30] = positions;
            assign snap_set_length[c*44 +: 44] = lengths;
            assign snap_checksum[c*16 +: 16] = checksum;
            assign closing_residue[c*256 +: 256] = closing_word;

`ifndef SYNTHESIS
            // the drain finishes only a half that was closed
            drain_done_when_busy: assert property (@(posedge clk) disable iff (reset || !checks_armed)
                drain_mine |-> busy);
`endif
        end
    endgenerate

`ifndef SYNTHESIS
    // a collector's next close comes after its closed half was handed over
    one_close_in_flight: assert property (@(posedge clk) disable iff (reset || !checks_armed)
        close_valid_s8 |-> !(close_valid_s9 && close_collector_s9 == close_collector_s8) &&
                           !(close_valid_s10 && close_collector_s10 == close_collector_s8) &&
                           !(close_valid_s11 && close_collector_s11 == close_collector_s8));
`endif

endmodule
