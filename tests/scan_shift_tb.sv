// Scan shift through every chain of a stitched netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam real PERIOD = 5.0;
  localparam int EXTRA = 256;

  logic             clock = 1'b0;
  logic             scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  // Both clocks run from one source, which is safe since no chain mixes clocks.
  `DUT dut (
    .clk_core (clock),
    .clk_inj  (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  int    flops [WIDTH];
  int    inversions [WIDTH];
  string clocks [WIDTH];
  bit    listed [WIDTH];

  // Chain file: one line per chain with port bit, clock, flops and inversions.
  // Every port bit must be listed exactly once.
  task automatic read_chains(input string path);
    int    file;
    string line;
    int    fields;
    int    chain;
    string clock_name;
    int    length;
    int    inverted;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open chain file %s", path);
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      fields = $sscanf(line, "%d %s %d %d", chain, clock_name, length, inverted);
      if (fields != 4)
        $fatal(1, "unparsed line in %s: %s", path, line);
      if (chain < 0 || chain >= WIDTH)
        $fatal(1, "chain %0d in %s is outside scan_in[%0d:0]", chain, path, WIDTH - 1);
      if (listed[chain])
        $fatal(1, "chain %0d appears twice in %s", chain, path);
      if (length < 1)
        $fatal(1, "chain %0d in %s has %0d flops", chain, path, length);
      listed[chain] = 1'b1;
      flops[chain] = length;
      inversions[chain] = inverted;
      clocks[chain] = clock_name;
    end
    $fclose(file);
    for (int chain = 0; chain < WIDTH; chain++)
      if (!listed[chain])
        $fatal(1, "chain %0d is missing from %s", chain, path);
  endtask

  logic [WIDTH-1:0] sent [];
  logic [WIDTH-1:0] seen [];

  initial begin
    string path;
    int    longest;
    int    cycles;
    int    passed;
    int    failed;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain file: give +chains=FILE");
    read_chains(path);
    longest = 0;
    foreach (flops[chain])
      longest = flops[chain] > longest ? flops[chain] : longest;
    cycles = longest + EXTRA;
    sent = new[cycles];
    seen = new[cycles];

    // Shift
    // Random bits for the longest chain's length and EXTRA more, with scan_en
    // high. scan_in changes on the falling edge, and scan_out is read 1 ns
    // after the rising edge, when the last flop has taken its bit.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < WIDTH; chain++)
        sent[cycle][chain] = $urandom_range(1, 0);
      scan_in = sent[cycle];
      @(posedge clock);
      #1;
      seen[cycle] = scan_out;
    end

    // Compare
    // The bit sent in cycle c reaches scan_out after the rising edge of
    // cycle c + flops - 1, inverted once for each inversion listed.
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      int differ;
      int first;
      int compared;
      differ = 0;
      first = -1;
      compared = 0;
      for (int cycle = flops[chain] - 1; cycle < cycles; cycle++) begin
        logic expected;
        expected = sent[cycle - flops[chain] + 1][chain] ^ inversions[chain][0];
        compared++;
        if (seen[cycle][chain] !== expected) begin
          differ++;
          if (first < 0)
            first = cycle;
        end
      end
      if (differ == 0) begin
        passed++;
        $display("PASS chain %0d %s: %0d flops, %0d inversions, %0d bits compared",
                 chain, clocks[chain], flops[chain], inversions[chain], compared);
      end else begin
        failed++;
        $display("FAIL chain %0d %s: %0d of %0d bits differ, first in cycle %0d (%0d flops, %0d inversions listed)",
                 chain, clocks[chain], differ, compared, first, flops[chain], inversions[chain]);
      end
    end

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "%0d scan chains failed to shift", failed);
    $finish;
  end

endmodule
