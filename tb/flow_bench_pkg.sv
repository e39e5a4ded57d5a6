// Scoreboard of the flow_exporter testbench
package flow_bench_pkg;
  import flow_model_pkg::*;

  localparam int STREAMS = 4;
  localparam int SLICES = 8;
  localparam int COLLECTORS = 2;
  localparam int TEMPLATES = 32;
  localparam int ALL_COLLECTORS = SLICES * COLLECTORS;

  // Records of streams 1 to 3 accepted this many core cycles either side of a configuration
  // word may see either state, because the interface leaves that race open.
  localparam int RACE_WINDOW = 64;

  // Core cycles for an inject reset to reach the core side of the export queues
  localparam int INJECT_RESET_MARGIN = 16;

  // An inject reset drops at most the export queue (64 words) and the message on the bus
  localparam int INJECT_LOSS_BYTES = 64 * 32 + MESSAGE_LIMIT;

  typedef enum int {REQUIRED, OPTIONAL, DROPPED} record_status_t;

  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed == 0 ? 32'h2545F491 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] word();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction

    function logic [31:0] mask_of(int length);
      logic [31:0] mask;
      int position;
      mask = 0;
      while (popcount(mask) < length) begin
        position = below(32);
        mask[position] = 1'b1;
      end
      return mask;
    endfunction
  endclass

  // A word waiting to be offered on a record stream
  class stream_word;
    logic [255:0] data;
    logic [15:0] meta;
    int stream;
    int serial;
    longint not_before;
    int take_wait;
    longint cycle;
  endclass

  class template_version;
    logic [31:0] mask;
    int length;
    byte unsigned id;
    bit valid;
    longint cycle;
  endclass

  class header_version;
    int collector;
    int serial;
    byte unsigned bytes[$];
    int timeout;
    int epoch;
    longint cycle;
    int stream0_commit;
    int unsigned next_sequence;
    int messages;
    bit has_last;
    message_layout last_layout;
    longint last_restart;
    longint last_seen;
    int last_stream0_out;
  endclass

  class record_item;
    int stream;
    int serial;
    int slice;
    int collector;
    int template_number;
    logic [255:0] data;
    longint cycle;
    realtime accept_time;
    int epoch;
    int take_wait;
    longint restart;
    int stream0_index;
    template_version stream0_template;
    bit stream0_collector_valid;
  endclass

  // A flush, which closes the open message of its collector. A close that size or set count
  // already explains may also be the flush's, so it only marks the flush as tentatively
  // used, and a later unexplained close may still claim it.
  class flush_token;
    int needed_stream0;
    bit required;
    bit consumed;
    bit tentative;
    longint cycle;
  endclass

  class validity_event;
    longint cycle;
    bit valid;
  endclass

  class collector_state;
    int index;
    record_item queue0[$];
    record_item queue1[$];
    record_item queue2[$];
    record_item queue3[$];
    header_version versions[$];
    validity_event validity[$];
    flush_token tokens[$];
    int stream0_count;
    int stream0_out;
    bit stream0_since_token;
    int last_version_seen;
    bit strict_timer;
    int last_number;
    int last_epoch;
    longint last_cycle;
    longint expiries[$];

    function new(int index);
      this.index = index;
      stream0_count = 0;
      stream0_out = 0;
      stream0_since_token = 0;
      last_version_seen = -1;
      strict_timer = 0;
      last_number = -1;
      last_epoch = -1;
      last_cycle = -1;
    endfunction

    function int depth(int stream);
      case (stream)
        0: return queue0.size();
        1: return queue1.size();
        2: return queue2.size();
        default: return queue3.size();
      endcase
    endfunction

    function record_item at(int stream, int position);
      case (stream)
        0: return queue0[position];
        1: return queue1[position];
        2: return queue2[position];
        default: return queue3[position];
      endcase
    endfunction

    function void push(int stream, record_item record);
      case (stream)
        0: queue0.push_back(record);
        1: queue1.push_back(record);
        2: queue2.push_back(record);
        default: queue3.push_back(record);
      endcase
    endfunction

    function record_item pop(int stream);
      case (stream)
        0: return queue0.pop_front();
        1: return queue1.pop_front();
        2: return queue2.pop_front();
        default: return queue3.pop_front();
      endcase
    endfunction

    function bit valid_at(longint cycle);
      bit valid;
      valid = 0;
      foreach (validity[i])
        if (validity[i].cycle <= cycle)
          valid = validity[i].valid;
      return valid;
    endfunction

    function header_version current_version(int epoch);
      if (versions.size() == 0)
        return null;
      if (versions[versions.size()-1].epoch != epoch)
        return null;
      return versions[versions.size()-1];
    endfunction
  endclass

  class export_time_entry;
    int unsigned value;
    bit known;
    longint cycle;
  endclass

  // One matched record of a received message
  class matched_record;
    record_item record;
    template_version version;
    int offset;
  endclass

  class scoreboard;
    template_version templates[SLICES*TEMPLATES][$];
    collector_state collectors[ALL_COLLECTORS];
    bit staging_valid[SLICES];
    int staging_collector[SLICES];
    byte unsigned staging_bytes[SLICES][32];
    export_time_entry export_times[$];
    int core_epoch;
    longint reset_end[int];
    longint inject_reset_cycle;
    int inject_resets;
    int header_serial;

    int errors;
    int error_limit;
    int messages;
    int records_seen;
    int records_dropped;
    int records_lost_core;
    int records_lost_inject;
    int optional_absent;
    int zero_checksums;
    int set_headers_seen;
    int fifth_set_closes;
    int size_closes;
    int token_closes;
    int timer_closes;
    int lost_bytes_inject[SLICES];
    int messages_per_collector[ALL_COLLECTORS];
    realtime seen_time[longint];
    realtime accept_time[longint];

    // Where each record was found, for runs that check an exact outcome: the number of its
    // collector's message, its place in that message, the number of its message on the
    // export bus, and the acceptance cycles of the header and template versions it carries
    int placed_message[longint];
    int placed_index[longint];
    int placed_arrival[longint];

    // Edges that end a cycle in which a slot in cycle 6 may close a message, by hold_key()
    bit close_held[longint];
    longint placed_header[longint];
    longint placed_template[longint];
    int unsigned placed_export_time[longint];

    function new();
      for (int i = 0; i < ALL_COLLECTORS; i++)
        collectors[i] = new(i);
      foreach (staging_valid[i])
        staging_valid[i] = 0;
      core_epoch = 0;
      inject_reset_cycle = -1;
      inject_resets = 0;
      header_serial = 0;
      errors = 0;
      error_limit = 20;
      messages = 0;
      records_seen = 0;
      records_dropped = 0;
      records_lost_core = 0;
      records_lost_inject = 0;
      optional_absent = 0;
      zero_checksums = 0;
      set_headers_seen = 0;
      fifth_set_closes = 0;
      size_closes = 0;
      token_closes = 0;
      timer_closes = 0;
      foreach (lost_bytes_inject[i])
        lost_bytes_inject[i] = 0;
      foreach (messages_per_collector[i])
        messages_per_collector[i] = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("[%0t] ERROR %s", $realtime, text);
    endfunction

    static function longint key(int stream, int serial);
      return (longint'(stream) << 32) | longint'(serial);
    endfunction

    // Configuration state

    function template_version template_at(int slice, int number, longint cycle);
      template_version found;
      template_version history[$];
      found = null;
      history = templates[slice*TEMPLATES+number];
      foreach (history[i])
        if (history[i].cycle <= cycle)
          found = history[i];
      return found;
    endfunction

    function void write_template(int slice, int number, logic [31:0] mask, int length,
                                 byte unsigned id, longint cycle);
      template_version version;
      version = new();
      version.mask = mask;
      version.length = length;
      version.id = id;
      version.valid = template_valid(mask, length);
      version.cycle = cycle;
      templates[slice*TEMPLATES+number].push_back(version);
    endfunction

    function void commit_header(int slice, int collector, logic [255:0] data, longint cycle);
      header_version version;
      collector_state state;
      validity_event event_valid;
      state = collectors[slice*COLLECTORS+collector];
      version = new();
      version.collector = state.index;
      version.serial = header_serial++;
      for (int i = 0; i < 32; i++)
        version.bytes.push_back(staging_bytes[slice][i]);
      for (int i = 0; i < 30; i++)
        version.bytes.push_back(data[8*i +: 8]);
      version.timeout = data[255:240];
      version.epoch = core_epoch;
      version.cycle = cycle;
      version.stream0_commit = state.stream0_count;
      version.next_sequence = 0;
      version.messages = 0;
      version.has_last = 0;
      state.versions.push_back(version);

      // the commit closes the open message itself, so earlier flushes need not be seen
      foreach (state.tokens[i])
        state.tokens[i].required = 0;
      state.stream0_since_token = 0;

      event_valid = new();
      event_valid.cycle = cycle;
      event_valid.valid = 1;
      state.validity.push_back(event_valid);
    endfunction

    function void add_flush(int slice, int collector, longint cycle);
      collector_state state;
      flush_token token;
      header_version version;
      state = collectors[slice*COLLECTORS+collector];
      version = state.current_version(core_epoch);
      if (version == null)
        return;
      token = new();
      token.needed_stream0 = state.stream0_count;
      token.required = state.stream0_since_token && version.timeout == 0;
      token.consumed = 0;
      token.tentative = 0;
      token.cycle = cycle;
      state.tokens.push_back(token);
      state.stream0_since_token = 0;
    endfunction

    function void set_export_time(int unsigned value, bit known, longint cycle);
      export_time_entry entry;
      entry = new();
      entry.value = value;
      entry.known = known;
      entry.cycle = cycle;
      export_times.push_back(entry);
    endfunction

    function bit export_time_allowed(int unsigned value, longint first, longint last);
      for (int i = 0; i < export_times.size(); i++) begin
        if (export_times[i].cycle > last)
          break;
        if (i + 1 < export_times.size() && export_times[i+1].cycle <= first)
          continue;
        if (!export_times[i].known || export_times[i].value == value)
          return 1;
      end
      return 0;
    endfunction

    function int unsigned export_time_at(longint cycle);
      int unsigned value;
      value = 0;
      foreach (export_times[i])
        if (export_times[i].cycle <= cycle)
          value = export_times[i].value;
      return value;
    endfunction

    // Accepted words

    function void accept_word(int stream, logic [255:0] data, logic [15:0] meta, int serial,
                              longint cycle, int take_wait = 0);
      int kind;
      int opcode;
      int slice;
      int collector;
      int number;
      record_item record;
      collector_state state;
      template_version version;

      kind = meta[12:11];
      opcode = meta[15:13];
      slice = meta[5:3];
      collector = meta[2:0];
      number = meta[10:6];

      if (kind == 1 && stream == 0) begin
        case (opcode)
          0: write_template(slice, number, data[31:0], data[39:32], data[47:40], cycle);
          1: if (collector < COLLECTORS) begin
               staging_valid[slice] = 1;
               staging_collector[slice] = collector;
               for (int i = 0; i < 32; i++)
                 staging_bytes[slice][i] = data[8*i +: 8];
             end
          2: if (collector < COLLECTORS && staging_valid[slice] && staging_collector[slice] == collector)
               commit_header(slice, collector, data, cycle);
          3: if (collector < COLLECTORS)
               add_flush(slice, collector, cycle);
          4: set_export_time(data[31:0], 1, cycle);
          default: ;
        endcase
        return;
      end
      if (kind != 0 || collector >= COLLECTORS)
        return;

      state = collectors[slice*COLLECTORS+collector];
      record = new();
      record.stream = stream;
      record.serial = serial;
      record.slice = slice;
      record.collector = state.index;
      record.template_number = number;
      record.data = data;
      record.cycle = cycle;
      record.accept_time = $realtime;
      record.epoch = core_epoch;
      record.take_wait = take_wait;
      record.stream0_index = -1;
      if (stream == 0) begin
        version = template_at(slice, number, cycle);
        record.stream0_template = version;
        record.stream0_collector_valid = state.current_version(core_epoch) != null;
        if (version != null && version.valid && record.stream0_collector_valid) begin
          record.stream0_index = state.stream0_count++;
          state.stream0_since_token = 1;
        end
      end
      accept_time[key(stream, serial)] = $realtime;
      state.push(stream, record);
    endfunction

    // Resets

    function void core_reset(longint cycle);
      validity_event event_invalid;
      template_version version;
      core_epoch++;
      for (int i = 0; i < SLICES * TEMPLATES; i++)
        if (templates[i].size() > 0) begin
          version = new();
          version.valid = 0;
          version.cycle = cycle;
          version.mask = 0;
          version.length = 0;
          version.id = 0;
          templates[i].push_back(version);
        end
      foreach (collectors[i]) begin
        event_invalid = new();
        event_invalid.cycle = cycle;
        event_invalid.valid = 0;
        collectors[i].validity.push_back(event_invalid);
        collectors[i].tokens.delete();
        collectors[i].stream0_since_token = 0;
      end
      foreach (staging_valid[i])
        staging_valid[i] = 0;
      set_export_time(0, 1, cycle);
    endfunction

    function void inject_reset(longint cycle);
      inject_reset_cycle = cycle;
      inject_resets++;
      foreach (collectors[i]) begin
        foreach (collectors[i].tokens[k])
          collectors[i].tokens[k].required = 0;
        foreach (collectors[i].versions[k])
          collectors[i].versions[k].has_last = 0;
      end
    endfunction

    // Timer ticks

    function void core_release(longint first_edge);
      reset_end[core_epoch] = first_edge + RESET_END_EDGE - 1;
    endfunction

    // The first tick edge after a cycle
    function longint next_tick(longint cycle);
      return timer_expiry(reset_end[core_epoch], cycle, 1);
    endfunction

    // A record takes the extra set header cycle when its template number differs from the
    // collector's previous record, and as the first record after a reset or after a template
    // write to the slice.
    function bit takes_set_cycle(collector_state state, record_item record);
      template_version history[$];
      if (state.last_epoch != record.epoch || state.last_number != record.template_number)
        return 1;
      for (int t = 0; t < TEMPLATES; t++) begin
        history = templates[record.slice*TEMPLATES+t];
        foreach (history[i])
          if (history[i].cycle > state.last_cycle && history[i].cycle < record.cycle)
            return 1;
      end
      return 0;
    endfunction

    static function longint hold_key(int slice, longint cycle);
      return cycle * SLICES + slice;
    endfunction

    // A timer that expires at an edge closes in the cycle after it, or a cycle later for each
    // slot in cycle 6 that may close a message. When both collectors of a slice expire at the
    // same tick edge, collector 0 closes first and collector 1 in the next cycle that is free.
    // Each cycle of delay keeps a record accepted one edge later. Collector 0's message leaves
    // first, so its expiry is known here, and the slots are those of records already seen.
    function int join_margin(collector_state state, longint expiry);
      collector_state first;
      int slice;
      int turns;
      longint close_edge;
      slice = state.index / COLLECTORS;
      turns = 1;
      if (state.index % COLLECTORS != 0) begin
        first = collectors[state.index - state.index % COLLECTORS];
        if (first.strict_timer)
          foreach (first.expiries[i])
            if (first.expiries[i] == expiry)
              turns = 2;
      end
      close_edge = expiry;
      for (int turn = 0; turn < turns; turn++)
        do
          close_edge++;
        while (close_held.exists(hold_key(slice, close_edge)));
      return JOIN_MARGIN + 1 - int'(close_edge - expiry);
    endfunction

    // A record that waited to be taken counts as accepted that many edges later.
    static function string acceptance(record_item record);
      if (record.take_wait == 0)
        return $sformatf("accepted at cycle %0d", record.cycle);
      return $sformatf("accepted at cycle %0d and taken %0d cycles late", record.cycle, record.take_wait);
    endfunction

    // Record status

    // Valid template versions that a record may have used; sets status.
    function void record_options(record_item record, longint now, output record_status_t status,
                                 ref template_version options[$]);
      collector_state state;
      template_version history[$];
      longint first;
      longint last;
      bit invalid_seen;
      bit collector_valid_seen;
      bit collector_invalid_seen;

      options.delete();
      state = collectors[record.collector];
      if (record.stream == 0) begin
        if (record.stream0_template != null && record.stream0_template.valid && record.stream0_collector_valid) begin
          options.push_back(record.stream0_template);
          status = REQUIRED;
        end else begin
          status = DROPPED;
        end
        return;
      end

      first = record.cycle - RACE_WINDOW;
      last = record.cycle + RACE_WINDOW;
      history = templates[record.slice*TEMPLATES+record.template_number];
      invalid_seen = history.size() == 0 || history[0].cycle > first;
      for (int i = 0; i < history.size(); i++) begin
        if (history[i].cycle > last)
          break;
        if (i + 1 < history.size() && history[i+1].cycle <= first)
          continue;
        if (history[i].valid)
          options.push_back(history[i]);
        else
          invalid_seen = 1;
      end

      collector_valid_seen = 0;
      collector_invalid_seen = !state.valid_at(first);
      if (state.valid_at(first))
        collector_valid_seen = 1;
      foreach (state.validity[i])
        if (state.validity[i].cycle > first && state.validity[i].cycle <= last) begin
          if (state.validity[i].valid)
            collector_valid_seen = 1;
          else
            collector_invalid_seen = 1;
        end

      if (options.size() == 0 || !collector_valid_seen)
        status = DROPPED;
      else if (invalid_seen || collector_invalid_seen)
        status = OPTIONAL;
      else
        status = REQUIRED;
    endfunction

    // Messages already in an export queue are dropped by an inject reset. A message can still
    // finish its drain while the reset crosses to the core side, so records accepted shortly
    // after the assertion count as well.
    function bit lost_by_inject_reset(record_item record);
      return inject_reset_cycle >= 0 && record.cycle <= inject_reset_cycle + INJECT_RESET_MARGIN;
    endfunction

    // A record that the bench still waits for
    function bit outstanding(record_item record, longint now);
      record_status_t status;
      template_version options[$];
      if (record.epoch != core_epoch || lost_by_inject_reset(record))
        return 0;
      record_options(record, now, status, options);
      return status == REQUIRED;
    endfunction

    function int outstanding_records(longint now);
      int count;
      count = 0;
      foreach (collectors[c])
        for (int s = 0; s < STREAMS; s++)
          for (int i = 0; i < collectors[c].depth(s); i++)
            if (outstanding(collectors[c].at(s, i), now))
              count++;
      return count;
    endfunction

    // Removes a record that will not be seen, counting why.
    function void retire_unseen(record_item record, int epoch, longint now, ref int skipped_inject);
      record_status_t status;
      template_version options[$];
      collector_state state;
      state = collectors[record.collector];
      if (record.stream == 0 && record.stream0_index >= 0 && record.stream0_index + 1 > state.stream0_out)
        state.stream0_out = record.stream0_index + 1;
      if (record.epoch < epoch) begin
        records_lost_core++;
        return;
      end
      record_options(record, now, status, options);
      if (status == DROPPED) begin
        records_dropped++;
      end else if (lost_by_inject_reset(record)) begin
        records_lost_inject++;
        skipped_inject++;
        foreach (options[i])
          if (i == 0)
            lost_bytes_inject[record.slice] += options[i].length;
      end else begin
        optional_absent++;
      end
    endfunction

    // Stream-0 records that were dropped can be retired at once, so flush tokens see them.
    function void retire_dropped_heads(collector_state state, longint now);
      record_item record;
      record_status_t status;
      template_version options[$];
      int skipped;
      skipped = 0;
      for (int s = 0; s < STREAMS; s++)
        while (state.depth(s) > 0) begin
          record = state.at(s, 0);
          if (s != 0 && now <= record.cycle + RACE_WINDOW)
            break;
          record_options(record, now, status, options);
          if (status != DROPPED || record.epoch != core_epoch)
            break;
          record = state.pop(s);
          retire_unseen(record, core_epoch, now, skipped);
        end
    endfunction

    // Messages

    static function bit patched(int offset);
      return (offset >= 16 && offset <= 17) || (offset >= 24 && offset <= 25) ||
             (offset >= 38 && offset <= 41) || (offset >= 44 && offset <= 53) ||
             (offset >= 58 && offset <= 61);
    endfunction

    function header_version identify(byte_list_t bytes, output int closest_difference,
                                     output header_version closest);
      int difference;
      closest = null;
      closest_difference = 1000;
      foreach (collectors[c])
        foreach (collectors[c].versions[v]) begin
          difference = 0;
          for (int i = 0; i < HEADER_BYTES; i++)
            if (!patched(i) && bytes[i] != collectors[c].versions[v].bytes[i])
              difference++;
          if (difference < closest_difference) begin
            closest_difference = difference;
            closest = collectors[c].versions[v];
          end
        end
      if (closest_difference == 0)
        return closest;
      return null;
    endfunction

    function string head_summary(collector_state state, int epoch, longint now);
      string text;
      record_item record;
      record_status_t status;
      template_version options[$];
      byte_list_t body;
      text = "";
      for (int s = 0; s < STREAMS; s++) begin
        if (state.depth(s) == 0) begin
          text = {text, $sformatf("\n    stream %0d: empty", s)};
          continue;
        end
        record = state.at(s, 0);
        record_options(record, now, status, options);
        text = {text, $sformatf("\n    stream %0d: serial %0d template %0d epoch %0d status %s",
                                s, record.serial, record.template_number, record.epoch, status.name())};
        if (options.size() > 0) begin
          body = compact(record.data, options[0].mask);
          text = {text, $sformatf(" ID %02h bytes", options[0].id)};
          for (int i = 0; i < body.size() && i < 6; i++)
            text = {text, $sformatf(" %02h", body[i])};
        end
      end
      return text;
    endfunction

    function string bytes_at(byte_list_t bytes, int offset, int count);
      string text;
      text = "";
      for (int i = offset; i < offset + count && i < bytes.size(); i++)
        text = {text, $sformatf(" %02h", bytes[i])};
      return text;
    endfunction

    // Finds the records of a message in the collector's per-stream queues, in message order.
    function bit parse_records(byte_list_t bytes, header_version version, longint now,
                               ref matched_record hits[$], output int skipped_inject);
      collector_state state;
      int position;
      byte unsigned last_id;
      record_item record;
      record_status_t status;
      template_version options[$];
      byte_list_t body;
      int found_stream;
      int found_depth;
      int found_offset;
      template_version found_version;
      int gap;
      bit match;
      matched_record entry;

      state = collectors[version.collector];
      hits.delete();
      skipped_inject = 0;
      position = HEADER_BYTES;
      last_id = 0;
      while (position < bytes.size()) begin
        found_stream = -1;
        found_depth = 1 << 30;
        found_offset = 0;
        found_version = null;
        for (int s = 0; s < STREAMS; s++) begin
          for (int d = 0; d < state.depth(s) && d < found_depth; d++) begin
            record = state.at(s, d);
            if (record.epoch > version.epoch)
              break;
            if (record.epoch < version.epoch)
              continue;
            record_options(record, now, status, options);
            if (status != DROPPED)
              foreach (options[k]) begin
                body = compact(record.data, options[k].mask);
                gap = (hits.size() > 0 && options[k].id != last_id) ? SET_HEADER_BYTES : 0;
                if (position + gap + body.size() > bytes.size())
                  continue;
                match = 1;
                foreach (body[j])
                  if (bytes[position + gap + j] != body[j]) begin
                    match = 0;
                    break;
                  end
                if (match) begin
                  found_stream = s;
                  found_depth = d;
                  found_offset = gap;
                  found_version = options[k];
                  break;
                end
              end
            if (found_stream == s)
              break;
            if (status == REQUIRED && !lost_by_inject_reset(record))
              break;
          end
        end

        if (found_stream < 0) begin
          fail($sformatf("collector %0d.%0d message %0d (%0d bytes): no expected record hits byte %0d (%s):%s\n  heads:%s",
                         version.collector / COLLECTORS, version.collector % COLLECTORS,
                         messages_per_collector[version.collector], bytes.size(), position,
                         position < HEADER_BYTES ? field_name(position) : "sets",
                         bytes_at(bytes, position, 8), head_summary(state, version.epoch, now)));
          return 0;
        end

        for (int d = 0; d < found_depth; d++) begin
          record = state.pop(found_stream);
          retire_unseen(record, version.epoch, now, skipped_inject);
        end
        entry = new();
        entry.record = state.pop(found_stream);
        entry.version = found_version;
        entry.offset = position + found_offset;
        hits.push_back(entry);
        if (found_offset != 0)
          set_headers_seen++;
        position += found_offset + found_version.length;
        last_id = found_version.id;
      end
      return 1;
    endfunction

    // A flush can have closed the last message of a header if it was accepted after the
    // header's commit and before that message left, and every stream-0 record ahead of it is
    // in that message or earlier. A flush left over from before the commit must not pass a
    // timer close of the new header's messages.
    function bit token_fits(flush_token token, header_version version);
      return token.cycle > version.cycle && token.cycle < version.last_seen &&
             token.needed_stream0 <= version.last_stream0_out;
    endfunction

    // A close that is not caused by size or set count needs a flush, a timer or a reset.
    function void justify_close(header_version version, record_item next_record,
                                template_version next_version, string where);
      collector_state state;
      longint expiry;
      state = collectors[version.collector];
      if (next_record != null && !version.last_layout.fits(next_version.id, next_version.length)) begin
        if (version.last_layout.needs_set_header(next_version.id) && version.last_layout.sets >= SET_LIMIT)
          fifth_set_closes++;
        else
          size_closes++;
        for (int i = state.tokens.size() - 1; i >= 0; i--)
          if (!state.tokens[i].consumed && token_fits(state.tokens[i], version))
            state.tokens[i].tentative = 1;
        return;
      end

      // the latest flush that can have closed this message; earlier ones found nothing left
      // to close or were merged into the same close
      for (int i = state.tokens.size() - 1; i >= 0; i--)
        if (!state.tokens[i].consumed && token_fits(state.tokens[i], version)) begin
          for (int k = 0; k <= i; k++)
            if (token_fits(state.tokens[k], version))
              state.tokens[k].consumed = 1;
          token_closes++;
          return;
        end
      if (version.timeout != 0) begin
        if (state.strict_timer && next_record != null) begin
          expiry = timer_expiry(reset_end[version.epoch], version.last_restart, version.timeout);
          if (next_record.cycle + next_record.take_wait <= expiry - join_margin(state, expiry))
            fail($sformatf("collector %0d.%0d %s: closed by no flush, size or set count, but the next record was %s and the timer restarted at %0d expires at %0d (timeout %0d ticks)",
                           version.collector / COLLECTORS, version.collector % COLLECTORS, where,
                           acceptance(next_record), version.last_restart, expiry, version.timeout));
        end
        timer_closes++;
        return;
      end
      if (next_record != null)
        fail($sformatf("collector %0d.%0d %s: closed with room for the next record (%0d bytes, %0d sets, next %0d bytes ID %02h) and no flush",
                       version.collector / COLLECTORS, version.collector % COLLECTORS, where,
                       version.last_layout.bytes, version.last_layout.sets, next_version.length, next_version.id));
      else
        fail($sformatf("collector %0d.%0d %s: last message closed with no flush or timeout (%0d bytes)",
                       version.collector / COLLECTORS, version.collector % COLLECTORS, where,
                       version.last_layout.bytes));
    endfunction

    function void check_message(byte_list_t bytes, longint now);
      header_version version;
      header_version closest;
      collector_state state;
      matched_record hits[$];
      record_list_t records;
      model_record placed;
      message_layout layout;
      byte_list_t expected;
      int closest_difference;
      int skipped_inject;
      int version_index;
      int unsigned sequence_number;
      int unsigned received_sequence;
      int unsigned export_time;
      int remaining_lossable;
      int wrong;
      bit loss_possible;
      longint latest_accept;
      longint expiry;
      string where;
      bit set_cycle;
      int open_bytes;

      messages++;
      if (bytes.size() <= HEADER_BYTES || bytes.size() > MESSAGE_LIMIT) begin
        fail($sformatf("message of %0d bytes, outside 63 to 1024", bytes.size()));
        if (bytes.size() <= HEADER_BYTES)
          return;
      end

      version = identify(bytes, closest_difference, closest);
      if (version == null) begin
        if (closest != null)
          fail($sformatf("message of %0d bytes with an unknown header; nearest is collector %0d.%0d header %0d, %0d bytes differ%s",
                         bytes.size(), closest.collector / COLLECTORS, closest.collector % COLLECTORS,
                         closest.serial, closest_difference, bytes_at(bytes, 0, 16)));
        else
          fail("message with an unknown header and no collector configured");
        return;
      end
      state = collectors[version.collector];
      messages_per_collector[version.collector]++;
      where = $sformatf("message %0d", messages_per_collector[version.collector]);

      version_index = -1;
      foreach (state.versions[i])
        if (state.versions[i] == version)
          version_index = i;
      if (version_index < state.last_version_seen)
        fail($sformatf("collector %0d.%0d %s carries header %0d after a newer header was sent",
                       version.collector / COLLECTORS, version.collector % COLLECTORS, where, version.serial));
      state.last_version_seen = version_index;

      if (version.epoch == core_epoch)
        retire_dropped_heads(state, now);
      if (!parse_records(bytes, version, now, hits, skipped_inject))
        return;

      // header commit order of stream 0
      foreach (hits[i])
        if (hits[i].record.stream0_index >= 0) begin
          if (hits[i].record.stream0_index < version.stream0_commit)
            fail($sformatf("collector %0d.%0d %s: stream 0 record %0d, accepted before header %0d was written, carries it",
                           version.collector / COLLECTORS, version.collector % COLLECTORS, where,
                           hits[i].record.serial, version.serial));
          if (version_index + 1 < state.versions.size() &&
              state.versions[version_index+1].epoch == version.epoch &&
              hits[i].record.stream0_index >= state.versions[version_index+1].stream0_commit)
            fail($sformatf("collector %0d.%0d %s: stream 0 record %0d, accepted after header %0d was written, carries the older header",
                           version.collector / COLLECTORS, version.collector % COLLECTORS, where,
                           hits[i].record.serial, state.versions[version_index+1].serial));
        end

      // sequence number
      remaining_lossable = 0;
      for (int s = 0; s < STREAMS; s++)
        for (int i = 0; i < state.depth(s); i++)
          if (lost_by_inject_reset(state.at(s, i)))
            remaining_lossable++;
      loss_possible = skipped_inject > 0 || remaining_lossable > 0 || version.epoch != core_epoch;
      received_sequence = get32(bytes, 50);
      sequence_number = version.next_sequence;
      if (inject_reset_cycle >= 0 && version.cycle <= inject_reset_cycle &&
          received_sequence >= version.next_sequence &&
          received_sequence <= version.next_sequence + skipped_inject + remaining_lossable)
        sequence_number = received_sequence;
      if (sequence_number != version.next_sequence)
        loss_possible = 1;

      // export time
      latest_accept = 0;
      foreach (hits[i])
        if (hits[i].record.cycle > latest_accept)
          latest_accept = hits[i].record.cycle;
      export_time = get32(bytes, 46);
      if (!export_time_allowed(export_time, latest_accept - 16, now))
        export_time = export_time_at(latest_accept);

      // expected bytes
      foreach (hits[i]) begin
        placed = make_record(hits[i].version.id, compact(hits[i].record.data, hits[i].version.mask));
        records.push_back(placed);
      end
      expected = build_message(version.bytes, export_time, sequence_number, records);
      if (get16(expected, 40) == 16'hFFFF && udp_checksum_raw(expected) == 0)
        zero_checksums++;
      wrong = -1;
      foreach (expected[i])
        if (i >= bytes.size() || bytes[i] != expected[i]) begin
          wrong = i;
          break;
        end
      if (wrong < 0 && bytes.size() != expected.size())
        wrong = expected.size();
      if (wrong >= 0)
        fail($sformatf("collector %0d.%0d %s (%0d bytes, %0d records, sequence %0d): first wrong byte %0d (%s) is %s, expected %s\n  received:%s\n  expected:%s",
                       version.collector / COLLECTORS, version.collector % COLLECTORS, where, bytes.size(),
                       hits.size(), sequence_number, wrong, describe_offset(wrong, hits),
                       wrong < bytes.size() ? $sformatf("%02h", bytes[wrong]) : "missing",
                       wrong < expected.size() ? $sformatf("%02h", expected[wrong]) : "none",
                       bytes_at(bytes, wrong - wrong % 16, 24), bytes_at(expected, wrong - wrong % 16, 24)));

      // close of the previous message
      if (version.has_last && !loss_possible)
        justify_close(version, hits[0].record, hits[0].version,
                      $sformatf("message %0d", messages_per_collector[version.collector] - 1));

      // timer inside the message
      if (state.strict_timer) begin
        layout = new();
        foreach (hits[i]) begin
          set_cycle = takes_set_cycle(state, hits[i].record);
          hits[i].record.restart = restart_edge(hits[i].record.cycle + hits[i].record.take_wait, set_cycle);

          // Slots that hold the slice's timer closes: the set header cycle one edge before the
          // restart, and the record's own slot at the restart while its open message holds
          // more than 960 bytes. A first record that closed the previous message by size in
          // its own slot saw that message still open.
          open_bytes = layout.bytes;
          if (i == 0 && version.has_last && !version.last_layout.fits(hits[0].version.id, hits[0].version.length) &&
              !version.last_layout.needs_set_header(hits[0].version.id))
            open_bytes = version.last_layout.bytes;
          if (set_cycle)
            close_held[hold_key(version.collector / COLLECTORS, hits[i].record.restart - 1)] = 1;
          if (open_bytes > HOLD_BYTES)
            close_held[hold_key(version.collector / COLLECTORS, hits[i].record.restart)] = 1;
          layout.add(hits[i].version.id, hits[i].version.length);

          state.last_number = hits[i].record.template_number;
          state.last_epoch = hits[i].record.epoch;
          state.last_cycle = hits[i].record.cycle;
        end
        for (int i = 1; i < hits.size() && version.timeout != 0; i++) begin
          expiry = timer_expiry(reset_end[version.epoch], hits[i-1].record.restart, version.timeout);
          if (hits[i].record.cycle + hits[i].record.take_wait > expiry - join_margin(state, expiry))
            fail($sformatf("collector %0d.%0d %s: records %0d and %0d share a message, but the second was %s and the timer restarted at %0d expired at %0d (timeout %0d ticks)",
                           version.collector / COLLECTORS, version.collector % COLLECTORS, where,
                           hits[i-1].record.serial, hits[i].record.serial, acceptance(hits[i].record),
                           hits[i-1].record.restart, expiry, version.timeout));
        end
        if (version.timeout != 0)
          state.expiries.push_back(timer_expiry(reset_end[version.epoch], hits[hits.size()-1].record.restart,
                                                version.timeout));
      end

      // state for the next message
      layout = new();
      foreach (hits[i]) begin
        layout.add(hits[i].version.id, hits[i].version.length);
        if (hits[i].record.stream0_index >= 0 && hits[i].record.stream0_index + 1 > state.stream0_out)
          state.stream0_out = hits[i].record.stream0_index + 1;
        seen_time[key(hits[i].record.stream, hits[i].record.serial)] = $realtime;
        placed_message[key(hits[i].record.stream, hits[i].record.serial)] = messages_per_collector[version.collector];
        placed_index[key(hits[i].record.stream, hits[i].record.serial)] = i;
        placed_arrival[key(hits[i].record.stream, hits[i].record.serial)] = messages;
        placed_header[key(hits[i].record.stream, hits[i].record.serial)] = version.cycle;
        placed_template[key(hits[i].record.stream, hits[i].record.serial)] = hits[i].version.cycle;
        placed_export_time[key(hits[i].record.stream, hits[i].record.serial)] = get32(bytes, 46);
      end
      if (layout.sets > SET_LIMIT)
        fail($sformatf("collector %0d.%0d %s holds %0d sets, more than four",
                       version.collector / COLLECTORS, version.collector % COLLECTORS, where, layout.sets));
      version.last_layout = layout;
      version.last_restart = hits[hits.size()-1].record.restart;
      version.last_stream0_out = state.stream0_out;
      version.last_seen = now;
      version.has_last = 1;
      version.next_sequence = sequence_number + hits.size();
      version.messages++;
      records_seen += hits.size();
    endfunction

    static function int unsigned udp_checksum_raw(byte_list_t message);
      byte_list_t pseudo;
      byte_list_t body;
      int unsigned sum;
      for (int i = 26; i < 34; i++)
        pseudo.push_back(message[i]);
      pseudo.push_back(8'h00);
      pseudo.push_back(message[23]);
      pseudo.push_back(message[38]);
      pseudo.push_back(message[39]);
      body = message;
      body[40] = 0;
      body[41] = 0;
      sum = ones_sum(pseudo, 0, pseudo.size() - 1, 0);
      sum = ones_sum(body, 34, body.size() - 1, sum);
      return ~sum & 32'hFFFF;
    endfunction

    function string describe_offset(int offset, matched_record hits[$]);
      if (offset < HEADER_BYTES)
        return field_name(offset);
      foreach (hits[i]) begin
        if (offset >= hits[i].offset - SET_HEADER_BYTES && offset < hits[i].offset &&
            i > 0 && hits[i].version.id != hits[i-1].version.id)
          return $sformatf("set header before record %0d", i);
        if (offset >= hits[i].offset && offset < hits[i].offset + hits[i].version.length)
          return $sformatf("record %0d (stream %0d serial %0d) byte %0d", i, hits[i].record.stream,
                           hits[i].record.serial, offset - hits[i].offset);
      end
      return "past the last record";
    endfunction

    // End of run

    function void final_check(longint now);
      collector_state state;
      record_item record;
      header_version version;
      int missing;
      missing = 0;
      foreach (collectors[c]) begin
        state = collectors[c];
        for (int s = 0; s < STREAMS; s++)
          for (int i = 0; i < state.depth(s); i++) begin
            record = state.at(s, i);
            if (outstanding(record, now)) begin
              missing++;
              if (missing <= 5)
                fail($sformatf("record never exported: stream %0d serial %0d to collector %0d.%0d template %0d, accepted at cycle %0d",
                               record.stream, record.serial, record.slice, record.collector % COLLECTORS,
                               record.template_number, record.cycle));
            end
          end
        foreach (state.versions[v]) begin
          version = state.versions[v];
          if (!version.has_last || version.epoch != core_epoch || v + 1 < state.versions.size())
            continue;
          justify_close(version, null, null, "end of run");
        end
        foreach (state.tokens[k])
          if (state.tokens[k].required && !state.tokens[k].consumed && !state.tokens[k].tentative)
            fail($sformatf("flush of collector %0d.%0d at cycle %0d closed no message although it held a stream 0 record",
                           c / COLLECTORS, c % COLLECTORS, state.tokens[k].cycle));
      end
      if (missing > 5)
        fail($sformatf("%0d records never exported in all", missing));
      foreach (lost_bytes_inject[i])
        if (lost_bytes_inject[i] > inject_resets * INJECT_LOSS_BYTES)
          fail($sformatf("slice %0d lost %0d record bytes to %0d inject resets, more than the export queue and bus hold",
                         i, lost_bytes_inject[i], inject_resets));
    endfunction

    function void summary();
      $display("scoreboard: %0d messages, %0d records seen, %0d set headers, closes by size %0d, fifth set %0d, flush %0d, timer %0d",
               messages, records_seen, set_headers_seen, size_closes, fifth_set_closes, token_closes, timer_closes);
      $display("scoreboard: %0d records dropped as specified, %0d lost to core reset, %0d lost to inject reset, %0d racing records absent, %0d zero UDP checksums sent as ffff",
               records_dropped, records_lost_core, records_lost_inject, optional_absent, zero_checksums);
    endfunction
  endclass

endpackage
