package frame_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef byte unsigned byte_queue[$];

  localparam int UDP_PORT_BASE = 16'h4E20;

  // header faults
  typedef struct {
    bit bad_ethertype;
    bit bad_version;
    bit bad_ihl;
    bit bad_protocol;
    bit bad_checksum;
    bit long_total_length;
    bit bad_udp_length;
    int port_offset;
  } header_faults_t;

  function automatic header_faults_t no_faults();
    header_faults_t faults;
    faults = '{default: 0};
    return faults;
  endfunction

  // frame building, kept in a class so that its code is not copied into every caller
  class frame_builder;

    // message bytes
    static function byte_queue make_message(int length, int channel, int unsigned seq, int salt);
      byte_queue message;
      int unsigned state;
      state = seq * 32'h9E37_79B9 ^ (channel << 24) ^ salt * 32'h85EB_CA6B;
      message.push_back(8'(length >> 8));
      message.push_back(8'(length));
      message.push_back(8'(state >> 5));
      for (int i = 3; i < length; i++) begin
        state = state * 32'd1664525 + 32'd1013904223;
        message.push_back(8'(state >> 24));
      end
      return message;
    endfunction

    static function int unsigned crc32(const ref byte_queue bytes, input int count);
      int unsigned crc;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < count; i++) begin
        crc = crc ^ 32'(bytes[i]);
        for (int k = 0; k < 8; k++)
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
      return ~crc;
    endfunction

    static function logic [15:0] ip_checksum(const ref byte_queue bytes);
      int unsigned sum;
      sum = 0;
      for (int i = 14; i < 34; i += 2)
        if (i != 24)
          sum += {bytes[i], bytes[i + 1]};
      while (sum >> 16 != 0)
        sum = (sum & 32'hFFFF) + (sum >> 16);
      return ~16'(sum);
    endfunction

    static function void put16(ref byte_queue bytes, input int offset, input int value);
      bytes[offset] = 8'(value >> 8);
      bytes[offset + 1] = 8'(value);
    endfunction

    // ethernet, ipv4, udp and sph around a payload that starts with the continuation bytes
    static function byte_queue build_frame(int udp_port, int unsigned sph_seq, int sph_count,
                                              int continuation, const ref byte_queue payload,
                                              input header_faults_t faults, input int pad_to = 60);
      byte_queue frame;
      int udp_length;
      int total_length;
      int unsigned fcs;
      udp_length = 8 + 8 + payload.size();
      total_length = 20 + udp_length;
      for (int i = 0; i < 50; i++)
        frame.push_back(8'h00);

      // ethernet
      for (int i = 0; i < 6; i++) begin
        frame[i] = 8'h01 + 8'(i);
        frame[6 + i] = 8'h20 + 8'(i);
      end
      put16(frame, 12, faults.bad_ethertype ? 16'h86DD : 16'h0800);

      // ipv4
      frame[14] = {faults.bad_version ? 4'd6 : 4'd4, faults.bad_ihl ? 4'd6 : 4'd5};
      put16(frame, 16, faults.long_total_length ? total_length + 64 : total_length);
      put16(frame, 18, 16'h1234);
      frame[22] = 8'd64;
      frame[23] = faults.bad_protocol ? 8'd6 : 8'd17;
      for (int i = 0; i < 4; i++) begin
        frame[26 + i] = 8'd10 + 8'(i);
        frame[30 + i] = 8'd239 + 8'(i);
      end
      put16(frame, 24, ip_checksum(frame) ^ (faults.bad_checksum ? 16'h0100 : 16'h0000));

      // udp
      put16(frame, 34, 16'hC350);
      put16(frame, 36, udp_port + faults.port_offset);
      put16(frame, 38, faults.bad_udp_length ? udp_length - 2 : udp_length);

      // sph
      frame[42] = 8'(sph_seq >> 24);
      frame[43] = 8'(sph_seq >> 16);
      frame[44] = 8'(sph_seq >> 8);
      frame[45] = 8'(sph_seq);
      frame[46] = 8'(sph_count);
      frame[47] = 8'(continuation);

      foreach (payload[i])
        frame.push_back(payload[i]);
      while (frame.size() < pad_to)
        frame.push_back(8'h00);
      fcs = crc32(frame, frame.size());
      for (int i = 0; i < 4; i++)
        frame.push_back(8'(fcs >> (8 * i)));
      return frame;
    endfunction
  endclass

  typedef struct {
    int unsigned seq;
    logic [255:0] data;
  } expected_record_t;

  // reference decoder of one line
  class line_model;
    int line;
    int unsigned port_base = UDP_PORT_BASE;
    bit channel_enable[64];
    int offsets[32][6];
    bit bank[64];

    bit split_valid[64];
    int unsigned split_seq[64];
    byte_queue split_bytes[64];

    int unsigned frames;
    int unsigned header_errors;
    int unsigned fcs_errors;
    int unsigned records;
    int unsigned split_lost;

    function new(int line_number);
      line = line_number;
      reset();
    endfunction

    function void reset();
      port_base = UDP_PORT_BASE;
      for (int c = 0; c < 64; c++) begin
        channel_enable[c] = 1'b1;
        bank[c] = 1'b0;
        split_valid[c] = 1'b0;
        split_bytes[c].delete();
      end
      for (int t = 0; t < 32; t++)
        for (int k = 0; k < 6; k++)
          offsets[t][k] = 4 * (k + 1);
      frames = 0;
      header_errors = 0;
      fcs_errors = 0;
      records = 0;
      split_lost = 0;
    endfunction

    function logic [255:0] normalize(int channel, int unsigned seq, const ref byte_queue message);
      logic [255:0] record;
      int length;
      int template_number;
      length = {message[0], message[1]};
      template_number = 16 * bank[channel] + message[2][3:0];
      record = '0;
      record[255:252] = 4'd1;
      record[251] = 1'(line);
      record[247:240] = 8'(channel);
      record[239:208] = seq;
      record[207:200] = message[2];
      record[199:192] = 8'(length);
      for (int k = 0; k < 6; k++)
        for (int b = 0; b < 4; b++) begin
          int offset;
          offset = offsets[template_number][k] + b;
          if (offset < length)
            record[191 - 32 * k - 8 * b -: 8] = message[offset];
        end
      return record;
    endfunction

    // returns 1 when the frame passed its header checks
    function bit decode(const ref byte_queue frame, input bit err, output int channel,
                        output bit frame_ok, ref expected_record_t sent[$]);
      int total_length;
      int udp_length;
      int udp_end;
      int unsigned sph_seq;
      int continuation;
      int position;
      int unsigned number;
      int unsigned fcs;
      byte_queue header;
      int port;

      sent.delete();
      channel = -1;
      frame_ok = 1'b0;

      // the header checks end with the udp length in bytes 38 and 39
      if (frame.size() < 40) begin
        header_errors++;
        return 1'b0;
      end
      for (int i = 0; i < 34; i++)
        header.push_back(frame[i]);
      total_length = {frame[16], frame[17]};
      udp_length = {frame[38], frame[39]};
      port = {frame[36], frame[37]};
      if ({frame[12], frame[13]} != 16'h0800 || frame[14] != 8'h45 || frame[23] != 8'd17
          || frame_builder::ip_checksum(header) != {frame[24], frame[25]}
          || udp_length != total_length - 20 || udp_length < 16
          || port - int'(port_base) < 0 || port - int'(port_base) > 63
          || !channel_enable[port - int'(port_base)]) begin
        header_errors++;
        return 1'b0;
      end
      channel = port - int'(port_base);
      fcs = {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]};
      frame_ok = !err && total_length + 18 <= frame.size() && fcs == frame_builder::crc32(frame, frame.size() - 4);

      // a frame cut inside its sph reads the missing bytes as 0
      sph_seq = 0;
      for (int i = 42; i < 46; i++)
        sph_seq = {sph_seq[23:0], i < frame.size() ? frame[i] : 8'h00};
      continuation = frame.size() > 47 ? frame[47] : 0;
      udp_end = 34 + udp_length;
      if (udp_end > frame.size() - 4)
        udp_end = frame.size() - 4;
      position = 50;

      // continuation
      if (continuation > 0) begin
        if (position + continuation <= udp_end && split_valid[channel] && split_seq[channel] == sph_seq - 1) begin
          byte_queue message;
          message = split_bytes[channel];
          for (int i = 0; i < continuation; i++)
            message.push_back(frame[position + i]);
          sent.push_back('{split_seq[channel], normalize(channel, split_seq[channel], message)});
        end else begin
          split_lost++;
        end
        position += continuation;
      end
      split_valid[channel] = 1'b0;
      split_bytes[channel].delete();

      // message walk
      number = sph_seq;
      while (position < udp_end) begin
        int length;
        byte_queue message;
        if (udp_end - position >= 2) begin
          length = {frame[position], frame[position + 1]};
          if (length < 16 || length > 64) begin
            header_errors++;
            break;
          end
        end else if (frame[position] != 0) begin
          header_errors++;
          break;
        end else begin
          length = 64;
        end
        for (int i = 0; i < length && position + i < udp_end; i++)
          message.push_back(frame[position + i]);
        if (position + length > udp_end) begin
          split_valid[channel] = 1'b1;
          split_seq[channel] = number;
          split_bytes[channel] = message;
          break;
        end
        sent.push_back('{number, normalize(channel, number, message)});
        number++;
        position += length;
      end

      frames++;
      records += sent.size();
      if (!frame_ok) begin
        fcs_errors++;
        split_valid[channel] = 1'b0;
        split_bytes[channel].delete();
      end
      return 1'b1;
    endfunction
  endclass

endpackage
