package record_check_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import phy_bench_pkg::*;
  import frame_model_pkg::*;

  typedef struct {
    longint cycle;
    logic [255:0] data;
  } link_entry_t;

  typedef struct {
    int kind;
    int unsigned seq;
    int unsigned count;
    int line;
    int drained;
  } record_expect_t;

  function automatic record_expect_t expect_record(int kind, int unsigned seq, int unsigned count = 0,
                                                   int line = -1, int drained = -1);
    record_expect_t item;
    item.kind = kind;
    item.seq = seq;
    item.count = count;
    item.line = line;
    item.drained = drained;
    return item;
  endfunction

  function automatic longint line_key(int line, int channel, int unsigned seq);
    return {longint'(line) << 40} | {longint'(channel) << 32} | longint'(seq);
  endfunction

  function automatic longint number_key(int channel, int unsigned seq);
    return {longint'(channel) << 32} | longint'(seq);
  endfunction

  int error_count;
  int error_limit = 40;
  bit trace;

  // a run may also cap the misses printed between two resets of phase_misses
  int phase_limit;
  int phase_misses;

  function automatic void miss(string text);
    error_count++;
    phase_misses++;
    if (error_count <= error_limit && (phase_limit == 0 || phase_misses <= phase_limit))
      $display("MISS %0t %s", $realtime, text);
  endfunction

  // ordered record stream of one port
  class link_checker;
    int port;
    link_entry_t log[$];

    logic [255:0] reference[longint];
    bit required[longint];
    bit forbidden[longint];
    bit gap_allowed[longint];
    bit may_fail[longint];
    bit failed[longint];
    bit overload_allowed;

    bit synced[64];
    int unsigned next[64];
    int unsigned sync_seq[64];
    int delivered[longint];
    int withdrawn[longint];
    bit replaced[longint];
    bit gapped[longint];
    bit excused[longint];
    bit must_withdraw[longint];
    bit failed_sent[longint];
    bit restore_valid[64];
    int unsigned restore_seq[64];
    int unsigned gap_first[64][$];
    int unsigned gap_count[64][$];

    int messages;
    int gaps;
    int overload_gaps;
    int replacements;
    int withdraws;
    int drained;

    function new(int port_number);
      port = port_number;
    endfunction

    function void new_epoch();
      for (int c = 0; c < 64; c++) begin
        synced[c] = 1'b0;
        restore_valid[c] = 1'b0;
        gap_first[c].delete();
        gap_count[c].delete();
      end
      delivered.delete();
      withdrawn.delete();
      replaced.delete();
      gapped.delete();
      excused.delete();
      required.delete();
      gap_allowed.delete();
      failed_sent.delete();
    endfunction

    function void add_reference(int line, int channel, int unsigned seq, logic [255:0] data);
      reference[line_key(line, channel, seq)] = data;
    endfunction

    function string where(int channel, int unsigned seq);
      return $sformatf("port %0d channel %0d number %0d", port, channel, seq);
    endfunction

    function void check_order(int channel, int unsigned seq, string what);
      if (restore_valid[channel] && seq == restore_seq[channel]) begin
        restore_valid[channel] = 1'b0;
        next[channel] = seq;
        return;
      end
      if (!synced[channel]) begin
        synced[channel] = 1'b1;
        sync_seq[channel] = seq;
        next[channel] = seq;
        return;
      end
      if (seq != next[channel])
        miss($sformatf("%s out of order on %s, expected number %0d", what, where(channel, seq), next[channel]));
    endfunction

    function void take(longint cycle, logic [255:0] data);
      int kind;
      int line;
      int channel;
      int unsigned seq;
      int unsigned count;
      longint key;
      link_entry_t entry;

      entry.cycle = cycle;
      entry.data = data;
      log.push_back(entry);
      kind = data[255:252];
      line = data[251];
      channel = data[245:240];
      seq = data[239:208];
      count = data[191:160];
      key = number_key(channel, seq);
      if (trace)
        $display("record %0t port %0d kind %0d line %0d drained %0d overload %0d channel %0d number %0d count %0d",
                 $realtime, port, kind, line, data[250], data[249], channel, seq, count);

      if (data[248] !== 1'b0 || data[247:246] !== 2'b00)
        miss($sformatf("reserved bits set in record %h", data));

      case (kind)
        1, 3: begin
          logic [255:0] expected;
          if (data[249] !== 1'b0)
            miss($sformatf("overload bit on a message, %s", where(channel, seq)));
          if (data[250])
            drained++;
          if (!reference.exists(line_key(line, channel, seq))) begin
            miss($sformatf("kind %0d record for a number line %0d never carried, %s", kind, line, where(channel, seq)));
          end else begin
            expected = reference[line_key(line, channel, seq)];
            expected[255:252] = 4'(kind);
            expected[250] = data[250];
            // a cut frame's records need only be withdrawn
            if (data !== expected && may_fail.exists(line_key(line, channel, seq)) && kind == 1)
              must_withdraw[line_key(line, channel, seq)] = 1'b1;
            else if (data !== expected)
              miss($sformatf("content of %s line %0d\n  got      %h\n  expected %h", where(channel, seq), line, data, expected));
          end
          if (forbidden.exists(line_key(line, channel, seq)))
            miss($sformatf("record of a frame the lane took in reset, %s", where(channel, seq)));
          if (kind == 1) begin
            messages++;
            if (failed.exists(line_key(line, channel, seq)))
              failed_sent[line_key(line, channel, seq)] = 1'b1;
            check_order(channel, seq, "message");
            if (delivered.exists(key) && !withdrawn.exists(key))
              miss($sformatf("number sent twice, %s", where(channel, seq)));
            delivered[key] = line + 1;
            withdrawn.delete(key);
            next[channel] = seq + 1;
          end else begin
            replacements++;
            if (!withdrawn.exists(key))
              miss($sformatf("replacement of a number that was not withdrawn, %s", where(channel, seq)));
            else if (withdrawn[key] == line)
              miss($sformatf("replacement from the failed line %0d, %s", line, where(channel, seq)));
            if (replaced.exists(key))
              miss($sformatf("second replacement, %s", where(channel, seq)));
            replaced[key] = 1'b1;
          end
        end

        2: begin
          if (data[251:250] !== 2'b00 || data[207:192] !== '0 || data[159:0] !== '0)
            miss($sformatf("gap record with stray fields %h", data));
          if (count == 0)
            miss($sformatf("gap record with count 0, %s", where(channel, seq)));
          // a channel synchronized without a credit opens with its overload gap
          if (!synced[channel] && !(restore_valid[channel] && seq == restore_seq[channel]) && !data[249])
            miss($sformatf("gap record on a channel not yet synchronized, %s", where(channel, seq)));
          check_order(channel, seq, "gap");
          if (data[249]) begin
            overload_gaps++;
            if (!overload_allowed)
              miss($sformatf("overload gap with credits available, %s count %0d", where(channel, seq), count));
          end else begin
            gaps++;
          end
          foreach (required[k])
            if (k >> 32 == channel && int'(k[31:0] - seq) >= 0 && k[31:0] - seq < count
                && !gap_allowed.exists(k) && !data[249])
              miss($sformatf("number carried by a good line reported lost, %s (gap %0d + %0d)",
                             where(channel, k[31:0]), seq, count));
          if (count < 4096)
            for (int unsigned i = 0; i < count; i++) begin
              gapped[number_key(channel, seq + i)] = 1'b1;
              if (data[249])
                excused[number_key(channel, seq + i)] = 1'b1;
            end
          gap_first[channel].push_back(seq);
          gap_count[channel].push_back(count);
          next[channel] = seq + count;
        end

        4: begin
          withdraws++;
          if (data[250:249] !== 2'b00 || data[207:192] !== '0 || data[159:0] !== '0)
            miss($sformatf("withdraw record with stray fields %h", data));
          if (count == 0)
            miss($sformatf("withdraw record with count 0, %s", where(channel, seq)));
          // the range holds the line's commits and, after a restore or a synchronization, gap records
          begin
            int unsigned position;
            int unsigned restore_point;
            bit restored;
            int not_sent;
            int not_failed;
            position = 0;
            not_sent = 0;
            not_failed = 0;
            restored = 1'b0;
            while (position < count) begin
              longint number;
              bit in_gap;
              number = number_key(channel, seq + position);
              in_gap = 1'b0;
              foreach (gap_first[channel][g])
                if (!in_gap && seq + position - gap_first[channel][g] < gap_count[channel][g]) begin
                  if (!restored) begin
                    restored = 1'b1;
                    restore_point = gap_first[channel][g];
                  end
                  position = gap_first[channel][g] + gap_count[channel][g] - seq;
                  in_gap = 1'b1;
                end
              if (in_gap)
                continue;
              // a withdraw cancels its own line's records only, so a twin commit may lie inside its range
              if (delivered.exists(number) && delivered[number] == 2 - line && !withdrawn.exists(number)) begin
                position++;
                continue;
              end
              if (!delivered.exists(number) || delivered[number] != line + 1)
                not_sent++;
              else if (!may_fail.exists(line_key(line, channel, seq + position)))
                not_failed++;
              withdrawn[number] = line;
              must_withdraw.delete(line_key(line, channel, seq + position));
              failed_sent.delete(line_key(line, channel, seq + position));
              position++;
            end
            if (not_sent > 0)
              miss($sformatf("withdraw of %0d numbers from %s: %0d of them neither sent from line %0d nor in a gap",
                             count, where(channel, seq), not_sent, line));
            if (not_failed > 0)
              miss($sformatf("withdraw from %s: %0d numbers from good frames of line %0d", where(channel, seq),
                             not_failed, line));

            // a failed frame that synchronized the channel leaves it unsynchronized
            if (synced[channel] && seq == sync_seq[channel]) begin
              synced[channel] = 1'b0;
            end else if (restored) begin
              restore_valid[channel] = 1'b1;
              restore_seq[channel] = restore_point;
            end
          end
        end

        default:
          miss($sformatf("record of kind %0d: %h", kind, data));
      endcase
    endfunction

    // every required number left as a message or as a replacement of a withdrawn one
    function void check_complete(string phase);
      int missing;
      missing = 0;
      foreach (required[k]) begin
        if (excused.exists(k))
          continue;
        if (!delivered.exists(k) || (withdrawn.exists(k) && !replaced.exists(k))) begin
          missing++;
          if (missing <= 8) begin
            string note;
            note = gapped.exists(k) ? "inside a gap" : "not in any record";
            miss($sformatf("%s: %s never delivered, %s", phase, where(int'(k >> 32), k[31:0]), note));
          end
        end
      end
      if (missing > 8)
        miss($sformatf("%s: %0d numbers missing on port %0d in all", phase, missing, port));
      foreach (must_withdraw[k])
        miss($sformatf("%s: %s from line %0d left with content the line never delivered and was not withdrawn",
                       phase, where(int'(k[39:32]), k[31:0]), int'(k >> 40)));
      missing = 0;
      foreach (failed_sent[k]) begin
        missing++;
        if (missing <= 8)
          miss($sformatf("%s: %s from line %0d left as a message of a failed frame and was never withdrawn",
                         phase, where(int'(k[39:32]), k[31:0]), int'(k >> 40)));
      end
      if (missing > 8)
        miss($sformatf("%s: %0d messages of failed frames on port %0d never withdrawn in all", phase, missing, port));
    endfunction

    function int count_kind(int channel, int first_index, int kind);
      int total;
      total = 0;
      for (int i = first_index; i < log.size(); i++)
        if (log[i].data[245:240] == channel && log[i].data[255:252] == kind)
          total++;
      return total;
    endfunction

    // records of one channel from a log index on, against an exact list
    function void check_list(string name, int channel, int first_index, record_expect_t expected[$],
                             int kind = 0, int unsigned window_first = 0, int unsigned window_count = 0);
      link_entry_t seen[$];
      for (int i = first_index; i < log.size(); i++)
        if (log[i].data[245:240] == channel && (kind == 0 || log[i].data[255:252] == kind)
            && (window_count == 0 || log[i].data[239:208] - window_first < window_count))
          seen.push_back(log[i]);
      if (seen.size() != expected.size())
        miss($sformatf("%s: %0d records on port %0d channel %0d, expected %0d",
                       name, seen.size(), port, channel, expected.size()));
      for (int i = 0; i < seen.size(); i++) begin
        logic [255:0] data;
        data = seen[i].data;
        if (i >= expected.size()) begin
          miss($sformatf("%s: extra record kind %0d number %0d line %0d", name, data[255:252], data[239:208], data[251]));
          continue;
        end
        if (data[255:252] != expected[i].kind || data[239:208] != expected[i].seq
            || (expected[i].kind inside {2, 4} && data[191:160] != expected[i].count)
            || (expected[i].line >= 0 && data[251] != expected[i].line)
            || (expected[i].drained >= 0 && data[250] != expected[i].drained))
          miss($sformatf("%s: record %0d is kind %0d number %0d count %0d line %0d drained %0d, expected kind %0d number %0d count %0d line %0d drained %0d",
                         name, i, data[255:252], data[239:208], data[191:160], data[251], data[250],
                         expected[i].kind, expected[i].seq, expected[i].count, expected[i].line, expected[i].drained));
      end
    endfunction

    // link records per 1000 cycles over every run of drained records
    function void drain_rate(ref longint records, ref longint cycles);
      longint first_cycle[64];
      longint last_cycle[64];
      int unsigned last_seq[64];
      bit open[64];
      longint windows[$];
      for (int c = 0; c < 64; c++)
        open[c] = 1'b0;
      foreach (log[i]) begin
        int channel;
        channel = log[i].data[245:240];
        if (log[i].data[255:252] != 1)
          continue;
        if (log[i].data[250] && open[channel] && log[i].data[239:208] == last_seq[channel] + 1) begin
          last_cycle[channel] = log[i].cycle;
        end else begin
          if (open[channel]) begin
            windows.push_back(first_cycle[channel]);
            windows.push_back(last_cycle[channel]);
          end
          open[channel] = log[i].data[250];
          first_cycle[channel] = log[i].cycle;
          last_cycle[channel] = log[i].cycle;
        end
        last_seq[channel] = log[i].data[239:208];
      end
      for (int c = 0; c < 64; c++)
        if (open[c]) begin
          windows.push_back(first_cycle[c]);
          windows.push_back(last_cycle[c]);
        end
      for (int w = 0; w < windows.size(); w += 2) begin
        cycles += windows[w + 1] - windows[w] + 1;
        foreach (log[i])
          if (log[i].cycle >= windows[w] && log[i].cycle <= windows[w + 1])
            records++;
      end
    endfunction
  endclass

  // a frame sent to a decoder that the bench checks at its own ports
  class decoder_frame;
    string name;
    int channel;
    bit ok;
    int unsigned sph;
    int length;
    expected_record_t records[$];
    bit drops_allowed;
    longint end_cycle = -1;
    int position;
    int sent;
    int unsigned first_sent;
    int unsigned last_sent;
  endclass

  // frame checking policy
  localparam int STRICT = 0;
  localparam int LOOSE = 1;
  localparam int FORBIDDEN = 2;

  // frames for the lanes, each decoded by the reference decoder of its line as it is queued
  class traffic_source;
    int unsigned next_number[2][64];
    byte_queue split_rest[2][64];
    int frame_serial;
    longint frame_numbers[int][$];
    int frame_lane[int];
    phy_frame frame_handle[int];
    line_model model[4];
    link_checker scoreboard[2];

    // whole messages, optionally opened by the rest of a split message and closed by a split
    function byte_queue make_frame(int port, int channel, int lengths[$], int split_length = 0,
                                   int split_at = 0, header_faults_t faults = no_faults(), int salt = 0,
                                   int pad_to = 60);
      byte_queue payload;
      int unsigned seq;
      int continuation;
      seq = next_number[port][channel];
      continuation = split_rest[port][channel].size();
      payload = split_rest[port][channel];
      split_rest[port][channel].delete();
      foreach (lengths[i]) begin
        byte_queue message;
        message = frame_builder::make_message(lengths[i], channel, seq + i, salt);
        foreach (message[b])
          payload.push_back(message[b]);
      end
      if (split_length > 0) begin
        byte_queue message;
        message = frame_builder::make_message(split_length, channel, seq + lengths.size(), salt);
        for (int b = 0; b < split_length; b++)
          if (b < split_at)
            payload.push_back(message[b]);
          else
            split_rest[port][channel].push_back(message[b]);
      end
      next_number[port][channel] = seq + lengths.size() + (split_length > 0 ? 1 : 0);
      return frame_builder::build_frame(UDP_PORT_BASE + channel, seq, lengths.size() + (split_length > 0 ? 1 : 0),
                                        continuation, payload, faults, pad_to);
    endfunction

    function byte_queue uniform_frame(int port, int channel, int count, int length = 16, int salt = 0);
      int lengths[$];
      for (int i = 0; i < count; i++)
        lengths.push_back(length);
      return make_frame(port, channel, lengths, 0, 0, no_faults(), salt);
    endfunction

    // twin frames with equal numbers, the second built with header faults
    function void twin_frames(int port, int channel, int lengths[$], header_faults_t faults,
                              ref byte_queue good, ref byte_queue bad);
      int unsigned start;
      start = next_number[port][channel];
      bad = make_frame(port, channel, lengths, 0, 0, faults);
      next_number[port][channel] = start;
      good = make_frame(port, channel, lengths);
    endfunction

    static function void flip_bit(ref byte_queue bytes, input int index, input int bit_number);
      bytes[index] = bytes[index] ^ (8'd1 << bit_number);
    endfunction

    static function int word_count(byte_queue bytes);
      return (bytes.size() + 7) / 8;
    endfunction

    function phy_frame queue_frame(int lane, byte_queue bytes, int idle_before = 0, int error_word = -1,
                                   int policy = STRICT);
      phy_frame frame;
      expected_record_t sent[$];
      int channel;
      bit frame_ok;
      int port;
      int line;
      port = lane / 2;
      line = lane % 2;
      frame = new();
      frame.bytes = bytes;
      frame.idle_before = idle_before;
      frame.error_word = error_word;
      frame.identifier = frame_serial++;
      frame_lane[frame.identifier] = lane;
      frame_handle[frame.identifier] = frame;
      void'(model[lane].decode(bytes, error_word >= 0, channel, frame_ok, sent));
      foreach (sent[i]) begin
        longint key;
        scoreboard[port].add_reference(line, channel, sent[i].seq, sent[i].data);
        key = number_key(channel, sent[i].seq);
        frame_numbers[frame.identifier].push_back(key);
        if (policy == FORBIDDEN)
          scoreboard[port].forbidden[line_key(line, channel, sent[i].seq)] = 1'b1;
        else if (policy == STRICT && frame_ok)
          scoreboard[port].required[key] = 1'b1;
        if (policy != STRICT || !frame_ok)
          scoreboard[port].may_fail[line_key(line, channel, sent[i].seq)] = 1'b1;
        if (policy != FORBIDDEN && !frame_ok)
          scoreboard[port].failed[line_key(line, channel, sent[i].seq)] = 1'b1;
      end
      send_frame(lane, frame);
      return frame;
    endfunction

    // the numbers of frames that a reset may cut are no longer required
    function void loosen_frames_in_flight(realtime since);
      foreach (frame_handle[id]) begin
        phy_frame frame;
        int lane;
        frame = frame_handle[id];
        lane = frame_lane[id];
        if (frame_numbers.exists(id)
            && (frame.state == FRAME_SENDING || frame.state == FRAME_CUT
                || (frame.state == FRAME_SENT && frame.end_time >= since)))
          foreach (frame_numbers[id][i]) begin
            longint key;
            key = frame_numbers[id][i];
            scoreboard[lane / 2].may_fail[line_key(lane % 2, int'(key >> 32), key[31:0])] = 1'b1;
            scoreboard[lane / 2].required.delete(key);
          end
      end
    endfunction

    // frames sent whole while the core was in reset must leave nothing
    function void forbid_frames_between(realtime first, realtime last);
      foreach (frame_handle[id]) begin
        phy_frame frame;
        int lane;
        frame = frame_handle[id];
        lane = frame_lane[id];
        if (frame_numbers.exists(id) && frame.state == FRAME_SENT && frame.start_time >= first
            && frame.end_time <= last)
          foreach (frame_numbers[id][i]) begin
            longint key;
            key = frame_numbers[id][i];
            scoreboard[lane / 2].forbidden[line_key(lane % 2, int'(key >> 32), key[31:0])] = 1'b1;
          end
      end
    endfunction
  endclass

endpackage
