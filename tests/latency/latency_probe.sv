// Storage events of one slice, sampled at each falling edge of the core clock

module latency_probe #(
    parameter COLLECTORS = 2,
    parameter ADDRESS_BITS = 8
) (
    input  wire                      clk,
    input  int                       delay,

    // slice signals, by hierarchical reference
    input  wire                      slot_valid_s8,
    input  wire [2:0]                slot_collector_s8,
    input  wire [COLLECTORS*256-1:0] residue,
    input  wire                      write_valid_s9,
    input  wire [ADDRESS_BITS-1:0]   write_address_s9,
    input  wire [255:0]              write_data_s9,
    input  wire                      drain_reading,

    // state after the last rising edge
    output logic [COLLECTORS-1:0]    stored,
    output logic [COLLECTORS*256-1:0] residue_view,
    output logic                     write_valid_view,
    output logic [ADDRESS_BITS-1:0]  write_address_view,
    output logic [255:0]             write_data_view,
    output logic                     drain_view
);

    localparam int DEPTH = 8;

    typedef struct packed {
        logic [COLLECTORS-1:0]     stored;
        logic [COLLECTORS*256-1:0] residue;
        logic                      write_valid;
        logic [ADDRESS_BITS-1:0]   write_address;
        logic [255:0]              write_data;
    } sample_t;

    sample_t history [DEPTH];
    logic [COLLECTORS-1:0] slot_in_s8;

    initial begin
        slot_in_s8 = '0;
        foreach (history[i])
            history[i] = '0;
    end

    // A slot seen in cycle 8 at one falling edge is stored by the next rising
    // edge, so it is reported with the state read at the falling edge after it.
    always @(negedge clk) begin
        sample_t now;
        now.stored = slot_in_s8;
        now.residue = residue;
        now.write_valid = write_valid_s9 === 1'b1;
        now.write_address = write_address_s9;
        now.write_data = write_data_s9;
        for (int i = DEPTH - 1; i > 0; i--)
            history[i] = history[i-1];
        history[0] = now;
        for (int c = 0; c < COLLECTORS; c++)
            slot_in_s8[c] = slot_valid_s8 === 1'b1 && slot_collector_s8 == 3'(c);

        // a late view stands in for a slower pipeline in the check's own test
        stored = history[delay].stored;
        residue_view = history[delay].residue;
        write_valid_view = history[delay].write_valid;
        write_address_view = history[delay].write_address;
        write_data_view = history[delay].write_data;
        drain_view = drain_reading === 1'b1;
    end

endmodule
