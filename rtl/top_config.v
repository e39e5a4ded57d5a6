// Export time register and its broadcast to the slices, one register per column.
module top_config #(
    parameter SLICES = 8,
    parameter COLUMNS = 4
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,

    input  wire                 time_write,
    input  wire [31:0]          time_value,

    output wire [SLICES*32-1:0] export_time
);

    reg  [31:0] export_time_register;
    reg         update;
    wire        time_clk;
    wire        column_clk;

    // export time
    clock_gate u_time_gate (
        .clk         (clk),
        .enable      (time_write | reset),
        .test_enable (scan_en),
        .gated_clk   (time_clk)
    );

    always @(posedge time_clk) begin
        if (reset)
            export_time_register <= 32'd0;
        else
            export_time_register <= time_value;
    end

    always @(posedge clk) begin
        if (reset)
            update <= 1'b0;
        else
            update <= time_write;
    end

    // column registers
    clock_gate u_column_gate (
        .clk         (clk),
        .enable      (update | reset),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    genvar c;
    genvar s;
    generate
        for (c = 0; c < COLUMNS; c = c + 1) begin : g_column
            reg [31:0] column_time;

            always @(posedge column_clk) begin
                if (reset)
                    column_time <= 32'd0;
                else
                    column_time <= export_time_register;
            end

            for (s = c; s < SLICES; s = s + COLUMNS) begin : g_slice
                assign export_time[s*32 +: 32] = column_time;
            end
        end
    endgenerate

endmodule
