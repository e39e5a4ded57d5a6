// Reference model of the exported IPFIX messages, byte for byte
package flow_model_pkg;

  localparam int HEADER_BYTES = 62;
  localparam int MESSAGE_LIMIT = 1024;
  localparam int SET_LIMIT = 4;
  localparam int SET_HEADER_BYTES = 4;
  localparam int FIRST_SET_HEADER = 58;

  // Inactivity timer: ticks 1,024 cycles apart from edge 26 of a core reset's rise, and a
  // restart 6 cycles after the record's acceptance, 7 with the extra set header cycle
  localparam int TICK_CYCLES = 1024;
  localparam int RESET_END_EDGE = 26;
  localparam int RESTART_CYCLES = 6;
  localparam int JOIN_MARGIN = 4;

  // A record to a message that holds more than this many bytes may close it, so a timer close
  // waits for its slot in cycle 6
  localparam int HOLD_BYTES = 960;

  typedef byte unsigned byte_list_t[$];

  // Templates

  function automatic int popcount(logic [31:0] mask);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(mask[i]);
    return count;
  endfunction

  function automatic bit template_valid(logic [31:0] mask, int length);
    return mask != 32'd0 && length == popcount(mask);
  endfunction

  function automatic byte_list_t compact(logic [255:0] data, logic [31:0] mask);
    byte_list_t bytes;
    for (int i = 0; i < 32; i++)
      if (mask[i])
        bytes.push_back(data[8*i +: 8]);
    return bytes;
  endfunction

  // A record as it is placed in a message
  class model_record;
    byte unsigned id;
    byte unsigned body[$];

  endclass

  typedef model_record record_list_t[$];

  // Records are filled in here rather than in new(), because a constructor given a queue
  // straight from a function call receives it empty in Verilator 5.
  function automatic model_record make_record(byte unsigned id, byte_list_t body);
    model_record record;
    record = new();
    record.id = id;
    record.body = body;
    return record;
  endfunction

  // Open message as the close rules see it
  class message_layout;
    int bytes;
    int sets;
    int records;
    byte unsigned last_id;

    function new();
      bytes = HEADER_BYTES;
      sets = 0;
      records = 0;
      last_id = 0;
    endfunction

    function bit needs_set_header(byte unsigned id);
      return records != 0 && id != last_id;
    endfunction

    // The first record of a message always fits, since a record holds 32 bytes at most.
    function bit fits(byte unsigned id, int length);
      if (records == 0)
        return 1;
      if (needs_set_header(id))
        return sets < SET_LIMIT && bytes + SET_HEADER_BYTES + length <= MESSAGE_LIMIT;
      return bytes + length <= MESSAGE_LIMIT;
    endfunction

    function void add(byte unsigned id, int length);
      if (records == 0) begin
        sets = 1;
      end else if (needs_set_header(id)) begin
        sets++;
        bytes += SET_HEADER_BYTES;
      end
      bytes += length;
      last_id = id;
      records++;
    endfunction
  endclass

  // Timer

  function automatic longint restart_edge(longint accepted, bit set_cycle);
    return accepted + RESTART_CYCLES + longint'(set_cycle);
  endfunction

  // The timer expires at the timeout's last tick after the restart. A restart on a tick edge
  // does not count that tick. Cycles are counted as in reset_end, the cycle of edge 26.
  function automatic longint timer_expiry(longint reset_end, longint restart, int timeout);
    longint first_tick;
    first_tick = reset_end + ((restart - reset_end) / TICK_CYCLES + 1) * TICK_CYCLES;
    return first_tick + longint'(timeout - 1) * TICK_CYCLES;
  endfunction

  // Ones' complement arithmetic

  function automatic int unsigned ones_add(int unsigned sum, int unsigned value);
    int unsigned total;
    total = sum + value;
    return (total & 32'hFFFF) + (total >> 16);
  endfunction

  // Sums bytes first to last as big-endian 16-bit words, an odd last byte padded with zero.
  function automatic int unsigned ones_sum(byte_list_t bytes, int first, int last, int unsigned start);
    int unsigned sum;
    int unsigned word;
    sum = start;
    for (int i = first; i <= last; i += 2) begin
      word = int'(bytes[i]) << 8;
      if (i + 1 <= last)
        word = word | int'(bytes[i+1]);
      sum = ones_add(sum, word);
    end
    return sum;
  endfunction

  function automatic int unsigned get16(byte_list_t bytes, int offset);
    return (int'(bytes[offset]) << 8) | int'(bytes[offset+1]);
  endfunction

  function automatic int unsigned get32(byte_list_t bytes, int offset);
    return (get16(bytes, offset) << 16) | get16(bytes, offset + 2);
  endfunction

  function automatic void put16(ref byte_list_t bytes, input int offset, input int unsigned value);
    bytes[offset] = byte'(value >> 8);
    bytes[offset+1] = byte'(value);
  endfunction

  function automatic void put32(ref byte_list_t bytes, input int offset, input int unsigned value);
    put16(bytes, offset, value >> 16);
    put16(bytes, offset + 2, value & 32'hFFFF);
  endfunction

  function automatic int unsigned ipv4_checksum(byte_list_t message);
    byte_list_t header;
    header = message;
    put16(header, 24, 0);
    return ~ones_sum(header, 14, 33, 0) & 32'hFFFF;
  endfunction

  function automatic int unsigned udp_checksum(byte_list_t message);
    byte_list_t pseudo;
    byte_list_t body;
    int unsigned sum;
    int unsigned checksum;
    for (int i = 26; i < 34; i++)
      pseudo.push_back(message[i]);
    pseudo.push_back(8'h00);
    pseudo.push_back(message[23]);
    pseudo.push_back(byte'((message.size() - 34) >> 8));
    pseudo.push_back(byte'(message.size() - 34));
    body = message;
    put16(body, 40, 0);
    sum = ones_sum(pseudo, 0, pseudo.size() - 1, 0);
    sum = ones_sum(body, 34, body.size() - 1, sum);
    checksum = ~sum & 32'hFFFF;
    if (checksum == 0)
      checksum = 32'hFFFF;
    return checksum;
  endfunction

  // Message assembly

  // Offsets of every set header in a message built from these records, the first at byte 58.
  function automatic int set_offsets(record_list_t records, ref int offsets[$]);
    int position;
    offsets.delete();
    position = HEADER_BYTES;
    foreach (records[i]) begin
      if (i == 0) begin
        offsets.push_back(FIRST_SET_HEADER);
      end else if (records[i].id != records[i-1].id) begin
        offsets.push_back(position);
        position += SET_HEADER_BYTES;
      end
      position += records[i].body.size();
    end
    return position;
  endfunction

  function automatic byte_list_t build_message(byte_list_t header, int unsigned export_time,
                                               int unsigned sequence_number, record_list_t records);
    byte_list_t message;
    int offsets[$];
    int length;
    int set_end;

    for (int i = 0; i < HEADER_BYTES; i++)
      message.push_back(header[i]);

    // records and set headers
    foreach (records[i]) begin
      if (i > 0 && records[i].id != records[i-1].id) begin
        message.push_back(8'h01);
        message.push_back(records[i].id);
        message.push_back(8'h00);
        message.push_back(8'h00);
      end
      foreach (records[i].body[j])
        message.push_back(records[i].body[j]);
    end
    length = message.size();

    // set IDs and lengths
    void'(set_offsets(records, offsets));
    message[FIRST_SET_HEADER] = 8'h01;
    message[FIRST_SET_HEADER+1] = records.size() > 0 ? records[0].id : 8'h00;
    foreach (offsets[k]) begin
      set_end = k + 1 < offsets.size() ? offsets[k+1] : length;
      put16(message, offsets[k] + 2, set_end - offsets[k]);
    end

    // lengths, export time, sequence number
    put16(message, 16, length - 14);
    put16(message, 38, length - 34);
    put16(message, 44, length - 42);
    put32(message, 46, export_time);
    put32(message, 50, sequence_number);

    // checksums, the UDP one last because it covers the rest
    put16(message, 24, ipv4_checksum(message));
    put16(message, 40, udp_checksum(message));
    return message;
  endfunction

  // A message planned from an ordered list of records
  class planned_message;
    record_list_t records;
    int unsigned sequence_number;
  endclass

  typedef planned_message plan_list_t[$];

  // Splits records into messages by size and set count. A flush or timer close is placed
  // after record i when closes_after holds i.
  function automatic plan_list_t plan_messages(record_list_t records, int closes_after[$],
                                               int unsigned first_sequence);
    plan_list_t plan;
    planned_message current;
    message_layout layout;
    int unsigned sequence_number;
    sequence_number = first_sequence;
    layout = new();
    current = null;
    foreach (records[i]) begin
      if (current != null && !layout.fits(records[i].id, records[i].body.size())) begin
        plan.push_back(current);
        sequence_number += current.records.size();
        current = null;
      end
      if (current == null) begin
        current = new();
        current.sequence_number = sequence_number;
        layout = new();
      end
      current.records.push_back(records[i]);
      layout.add(records[i].id, records[i].body.size());
      foreach (closes_after[k])
        if (closes_after[k] == i && current != null) begin
          plan.push_back(current);
          sequence_number += current.records.size();
          current = null;
        end
    end
    if (current != null)
      plan.push_back(current);
    return plan;
  endfunction

  // Name of the message field that holds a byte, for reports
  function automatic string field_name(int offset);
    if (offset < 14) return "Ethernet header";
    if (offset < 16) return "IPv4 version and TOS";
    if (offset < 18) return "IPv4 total length";
    if (offset < 24) return "IPv4 identification to protocol";
    if (offset < 26) return "IPv4 header checksum";
    if (offset < 34) return "IPv4 addresses";
    if (offset < 38) return "UDP ports";
    if (offset < 40) return "UDP length";
    if (offset < 42) return "UDP checksum";
    if (offset < 44) return "IPFIX version";
    if (offset < 46) return "IPFIX length";
    if (offset < 50) return "IPFIX export time";
    if (offset < 54) return "IPFIX sequence number";
    if (offset < 58) return "IPFIX observation domain";
    if (offset < 60) return "first set ID";
    if (offset < 62) return "first set length";
    return "sets";
  endfunction

  // Self-check

  function automatic byte_list_t pattern_bytes(int count, int first);
    byte_list_t bytes;
    for (int i = 0; i < count; i++)
      bytes.push_back(byte'(first + i));
    return bytes;
  endfunction

  function automatic byte_list_t plain_header();
    byte_list_t header;
    for (int i = 0; i < HEADER_BYTES; i++)
      header.push_back(byte'(48 + i));
    header[14] = 8'h45;
    header[23] = 8'h11;
    return header;
  endfunction

  // Checksums verified the way a receiver does: the sum over the covered bytes is ffff.
  function automatic int check_received_sums(byte_list_t message, string name);
    byte_list_t pseudo;
    int unsigned sum;
    int failures;
    failures = 0;
    if (ones_sum(message, 14, 33, 0) != 32'hFFFF) begin
      $display("MODEL %s: IPv4 header does not sum to ffff", name);
      failures++;
    end
    for (int i = 26; i < 34; i++)
      pseudo.push_back(message[i]);
    pseudo.push_back(8'h00);
    pseudo.push_back(message[23]);
    pseudo.push_back(message[38]);
    pseudo.push_back(message[39]);
    sum = ones_sum(pseudo, 0, pseudo.size() - 1, 0);
    sum = ones_sum(message, 34, message.size() - 1, sum);
    if (sum != 32'hFFFF && !(sum == 32'h0000 && get16(message, 40) == 32'hFFFF)) begin
      $display("MODEL %s: UDP sum %04h, not ffff", name, sum);
      failures++;
    end
    return failures;
  endfunction

  function automatic int expect_value(string name, int unsigned seen, int unsigned expected);
    if (seen == expected)
      return 0;
    $display("MODEL %s: %0d (%h), expected %0d (%h)", name, seen, seen, expected, expected);
    return 1;
  endfunction

  function automatic int check_case_file(string path);
    logic [7:0] image [0:1279];
    byte_list_t header;
    byte_list_t expected;
    byte_list_t built;
    record_list_t records;
    logic [31:0] masks [2];
    byte unsigned ids [2];
    logic [255:0] data;
    model_record record;
    int unsigned export_time;
    int unsigned sequence_number;
    int count;
    int length;
    int base;
    int selected;
    int failures;

    foreach (image[i])
      image[i] = 8'hxx;
    $readmemh(path, image);
    if ($isunknown(image['h054]) || $isunknown(image['h0e0]) || $isunknown(image['h0e1])) begin
      $display("MODEL case %s: file missing or incomplete", path);
      return 1;
    end

    failures = 0;
    for (int i = 0; i < HEADER_BYTES; i++)
      header.push_back(image[i]);
    for (int t = 0; t < 2; t++) begin
      masks[t] = {image['h043 + 6*t], image['h042 + 6*t], image['h041 + 6*t], image['h040 + 6*t]};
      ids[t] = image['h045 + 6*t];
    end
    export_time = {image['h04c], image['h04d], image['h04e], image['h04f]};
    sequence_number = {image['h050], image['h051], image['h052], image['h053]};
    count = image['h054];
    for (int r = 0; r < count; r++) begin
      base = 'h055 + 33 * r;
      selected = image[base];
      for (int i = 0; i < 32; i++)
        data[8*i +: 8] = image[base + 1 + i];
      record = make_record(ids[selected], compact(data, masks[selected]));
      records.push_back(record);
    end
    length = {image['h0e0], image['h0e1]};
    for (int i = 0; i < length; i++)
      expected.push_back(image['h0e2 + i]);

    built = build_message(header, export_time, sequence_number, records);
    if (built.size() != expected.size()) begin
      $display("MODEL case %s: length %0d, expected %0d", path, built.size(), expected.size());
      return 1;
    end
    foreach (built[i])
      if (built[i] != expected[i]) begin
        $display("MODEL case %s: byte %0d (%s) is %02h, expected %02h",
                 path, i, field_name(i), built[i], expected[i]);
        failures++;
      end
    failures += check_received_sums(built, path);
    return failures;
  endfunction

  // Runs the worked examples in case_directory and the set, close, sequence_number and timer
  // cases below.
  // Returns the number of failures.
  function automatic int self_check(string case_directory);
    record_list_t records;
    plan_list_t plan;
    byte_list_t message;
    model_record record_a;
    model_record record_b;
    int closes[$];
    int offsets[$];
    int failures;

    failures = 0;
    failures += check_case_file({case_directory, "/ipfix_two_sets.hex"});
    failures += check_case_file({case_directory, "/udp_zero_checksum.hex"});

    // sets A A B A: set lengths 14, 12 and 9, message of 93 bytes
    record_a = make_record(8'h11, pattern_bytes(5, 8'h40));
    record_b = make_record(8'h22, pattern_bytes(8, 8'h50));
    records = '{record_a, record_a, record_b, record_a};
    message = build_message(plain_header(), 32'h01020304, 7, records);
    failures += expect_value("sets: length", message.size(), 93);
    failures += expect_value("sets: first set ID", get16(message, 58), 16'h0111);
    failures += expect_value("sets: first set length", get16(message, 60), 14);
    failures += expect_value("sets: second set ID", get16(message, 72), 16'h0122);
    failures += expect_value("sets: second set length", get16(message, 74), 12);
    failures += expect_value("sets: third set ID", get16(message, 84), 16'h0111);
    failures += expect_value("sets: third set length", get16(message, 86), 9);
    failures += expect_value("sets: IPFIX length", get16(message, 44), 51);
    failures += expect_value("sets: sequence_number", get32(message, 50), 7);
    failures += expect_value("sets: export time", get32(message, 46), 32'h01020304);
    failures += expect_value("sets: offsets", set_offsets(records, offsets), 93);
    failures += check_received_sums(message, "sets");

    // fifth set: A B A B A closes after four records
    records = '{record_a, record_b, record_a, record_b, record_a};
    plan = plan_messages(records, closes, 10);
    failures += expect_value("fifth set: messages", plan.size(), 2);
    if (plan.size() == 2) begin
      failures += expect_value("fifth set: first records", plan[0].records.size(), 4);
      failures += expect_value("fifth set: second sequence_number", plan[1].sequence_number, 14);
    end

    // 37 records of 26 bytes fill 1024 bytes exactly, the 38th opens the next message
    record_a = make_record(8'h33, pattern_bytes(26, 8'h01));
    records.delete();
    for (int i = 0; i < 38; i++)
      records.push_back(record_a);
    plan = plan_messages(records, closes, 0);
    failures += expect_value("exact fill: messages", plan.size(), 2);
    if (plan.size() == 2) begin
      failures += expect_value("exact fill: first records", plan[0].records.size(), 37);
      failures += expect_value("exact fill: second sequence_number", plan[1].sequence_number, 37);
      message = build_message(plain_header(), 0, 0, plan[0].records);
      failures += expect_value("exact fill: length", message.size(), 1024);
      failures += check_received_sums(message, "exact fill");
    end

    // 32-byte records: 30 to a message (1022 bytes), sequence_number numbers 0, 30, 60
    record_b = make_record(8'h44, pattern_bytes(32, 8'h81));
    records.delete();
    for (int i = 0; i < 61; i++)
      records.push_back(record_b);
    plan = plan_messages(records, closes, 0);
    failures += expect_value("full records: messages", plan.size(), 3);
    if (plan.size() == 3) begin
      failures += expect_value("full records: first records", plan[0].records.size(), 30);
      failures += expect_value("full records: third sequence_number", plan[2].sequence_number, 60);
    end

    // a set change that no longer fits closes the message even with room for the record alone
    records.delete();
    for (int i = 0; i < 30; i++)
      records.push_back(record_b);
    record_a = make_record(8'h45, pattern_bytes(2, 8'h07));
    records.push_back(record_a);
    plan = plan_messages(records, closes, 0);
    failures += expect_value("set header fit: messages", plan.size(), 2);

    // flush after the second record
    records = '{record_a, record_a, record_a};
    closes = '{1};
    plan = plan_messages(records, closes, 5);
    failures += expect_value("flush: messages", plan.size(), 2);
    if (plan.size() == 2)
      failures += expect_value("flush: second sequence_number", plan[1].sequence_number, 7);

    // timer windows of a one-tick timeout, edges counted from the rise of the core reset
    failures += expect_value("timer: restart edge", restart_edge(1044, 0), 1050);
    failures += expect_value("timer: restart before a tick", timer_expiry(26, restart_edge(1043, 0), 1), 1050);
    failures += expect_value("timer: restart on a tick", timer_expiry(26, restart_edge(1044, 0), 1), 2074);
    failures += expect_value("timer: restart after a tick", timer_expiry(26, restart_edge(1045, 0), 1), 2074);
    failures += expect_value("timer: set header", timer_expiry(26, restart_edge(1043, 1), 1), 2074);
    failures += expect_value("timer: two ticks", timer_expiry(26, restart_edge(1043, 0), 2), 2074);
    failures += expect_value("timer: two ticks on a tick", timer_expiry(26, restart_edge(1044, 0), 2), 3098);
    failures += expect_value("timer: last joining edge", timer_expiry(26, restart_edge(1043, 0), 1) - JOIN_MARGIN, 1046);
    return failures;
  endfunction

endpackage
