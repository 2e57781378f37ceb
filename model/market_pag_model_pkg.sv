// Market-PAG reference model

package market_pag_model_pkg;

  // beat types on pt_tuser
  localparam logic [1:0] BEAT_POINT  = 2'd0;
  localparam logic [1:0] BEAT_HEADER = 2'd1;
  localparam logic [1:0] BEAT_CONFIG = 2'd2;
  localparam logic [1:0] BEAT_READ   = 2'd3;

  // register addresses
  localparam logic [7:0] EDGE_ADDR   = 8'h40;
  localparam logic [7:0] ORIGIN_ADDR = 8'h41;
  localparam logic [7:0] STATUS_ADDR = 8'h42;

  localparam int unsigned TILE_RECORDS = 256;
  localparam int unsigned ROW_WORDS    = 8;
  localparam logic [63:0] PAD_WORD     = 64'h8000_0000_0000_0000;

  // Divide by 2^n, nearest, ties away from zero
  function automatic longint rnd(longint v, int n);
    longint half;
    half = longint'(1) <<< (n - 1);
    if (v >= 0)
      return (v + half) >>> n;
    return -((-v + half) >>> n);
  endfunction

  // Clamp to signed 16 bits
  function automatic longint sat16(longint v);
    if (v > 32767)
      return 32767;
    if (v < -32768)
      return -32768;
    return v;
  endfunction

  // Take signed 16-bit field
  function automatic longint field16(logic [63:0] word, int index);
    logic signed [15:0] value;
    value = word[16*index +: 16];
    return longint'(value);
  endfunction

  class market_pag_model;

    int unsigned  w;

    // registers and pose table
    logic [63:0]  pose_table[64];
    bit           pose_written[64];
    int unsigned  shift;
    logic [47:0]  origin;
    bit           error_flag;

    // current column
    bit           header_seen;
    bit           column_pose_known;
    bit           column_pose_warned;
    longint       column_rotation[9];
    longint       column_translation[3];
    int unsigned  column_age;

    // open tile
    bit [63:0]    tile_words[$];
    int unsigned  tile_shift;

    // expected outputs
    logic [127:0] voxel_data[$];
    bit           voxel_last[$];
    logic [127:0] readback_data[$];

    // statistics
    int unsigned  tiles_closed;
    int unsigned  points_accepted;
    int unsigned  points_discarded;
    int unsigned  unknown_pose_uses;

    function new(int w = 8);
      if (w != 8 && w != 4)
        $error("market_pag_model: W = %0d is not 4 or 8", w);
      this.w = w;
      foreach (pose_table[n]) begin
        pose_table[n] = 'x;
        pose_written[n] = 0;
      end
      tiles_closed = 0;
      points_accepted = 0;
      points_discarded = 0;
      unknown_pose_uses = 0;
      reset();
    endfunction

    function void reset();
      tile_words.delete();
      tile_shift = 4;
      shift = 4;
      origin = '0;
      error_flag = 0;
      header_seen = 0;
      column_pose_known = 0;
      column_pose_warned = 0;
      column_age = 0;
      foreach (column_rotation[k])
        column_rotation[k] = 0;
      foreach (column_translation[a])
        column_translation[a] = 0;
    endfunction

    function void put_beat(logic [127:0] tdata, logic [15:0] tkeep, logic [1:0] tuser, logic tlast);
      case (tuser)
        BEAT_POINT:  put_points(tdata, tkeep);
        BEAT_HEADER: put_header(tdata[3:0], tdata[31:16], tdata[32]);
        BEAT_CONFIG: write_register(tdata[7:0], tdata[127:64]);
        BEAT_READ:   read_register(tdata[7:0]);
        default:     $error("market_pag_model: unknown pt_tuser %b", tuser);
      endcase
    endfunction

    // Append the present records of a point beat
    function void put_points(logic [127:0] tdata, logic [15:0] tkeep);
      for (int r = 0; r < 2; r++) begin
        if (tkeep[8*r] !== 1'b1)
          continue;
        if (!header_seen) begin
          points_discarded++;
          continue;
        end
        append_point(tdata[64*r +: 64]);
      end
    endfunction

    // Move a record and append its sort word
    function void append_point(logic [63:0] record);
      longint point[3];
      longint offset[3];
      longint q[3];
      int unsigned intensity;
      for (int a = 0; a < 3; a++) begin
        point[a] = field16(record, a);
        offset[a] = field16({16'h0, origin}, a);
      end
      intensity = 32'(record[55:48]);

      // Count points moved by unwritten pose words
      if (!column_pose_known) begin
        unknown_pose_uses++;
        if (!column_pose_warned)
          $warning("market_pag_model: points of channel %0d use unwritten pose words", column_age);
        column_pose_warned = 1;
      end

      transform(column_rotation, column_translation, offset, point, q);
      if (tile_words.size() == 0)
        tile_shift = shift;
      tile_words.push_back(sort_word(tile_shift, q, column_age, intensity));
      points_accepted++;
      if (tile_words.size() == TILE_RECORDS)
        close_tile();
    endfunction

    // Close, then take the header's pose
    function void put_header(logic [3:0] age, logic [15:0] offset, logic close);
      if (close === 1'b1)
        close_tile();
      interpolate(32'(age), 32'(offset), column_rotation, column_translation);
      column_age = 32'(age);
      column_pose_known = pose_known(32'(age));
      column_pose_warned = 0;
      header_seen = 1;
    endfunction

    function void write_register(logic [7:0] address, logic [63:0] data);
      if (address < 64) begin
        pose_table[address[5:0]] = data;
        pose_written[address[5:0]] = 1;
      end else if (address == EDGE_ADDR) begin
        if (edge_shift(data[6:0]) < 0) begin
          error_flag = 1;
        end else begin
          close_tile();
          shift = edge_shift(data[6:0]);
        end
      end else if (address == ORIGIN_ADDR) begin
        close_tile();
        origin = data[47:0];
      end else if (address == STATUS_ADDR) begin
        if (data[0] === 1'b1)
          error_flag = 0;
      end else begin
        error_flag = 1;
      end
    endfunction

    // Unwritten pose words read back as X and are counted, because the SRAM is not reset.
    function void read_register(logic [7:0] address);
      logic [63:0] value;
      if (address < 64) begin
        value = pose_table[address[5:0]];
        if (!pose_written[address[5:0]]) begin
          unknown_pose_uses++;
          $warning("market_pag_model: read of unwritten pose word %0d", address);
        end
      end else if (address == EDGE_ADDR) begin
        value = 64'(1) << shift;
      end else if (address == ORIGIN_ADDR) begin
        value = {16'h0, origin};
      end else if (address == STATUS_ADDR) begin
        value = {48'h0, 8'(w), 7'h0, error_flag};
      end else begin
        value = '0;
        error_flag = 1;
      end
      readback_data.push_back(readback_beat(address, value));
    endfunction

    // Sort, reduce and emit the open tile
    function void close_tile();
      bit [63:0] words[$];
      if (tile_words.size() == 0)
        return;
      words = tile_words;
      while (words.size() % ROW_WORDS != 0)
        words.push_back(PAD_WORD);
      words.sort();
      reduce(words, tile_shift);
      tile_words.delete();
      tiles_closed++;
    endfunction

    // Collapse runs of equal keys into voxel beats
    function void reduce(bit [63:0] words[$], int unsigned s);
      int unsigned key_bits;
      int i;
      int j;
      bit [15:0] mask;
      int unsigned count;
      key_bits = 1 + 3 * (16 - s);
      i = 0;
      while (i < words.size() && words[i][63] == 1'b0) begin
        mask = '0;
        count = 0;
        j = i;
        while (j < words.size() && (words[j] >> (64 - key_bits)) == (words[i] >> (64 - key_bits))) begin
          mask[word_age(words[j], s)] = 1'b1;
          if (count < 255)
            count++;
          j++;
        end
        voxel_data.push_back(voxel_beat(words[i], s, mask, count));
        voxel_last.push_back(1'b0);
        i = j;
      end
      if (i > 0)
        voxel_last[$] = 1'b1;
    endfunction

    // Interpolate, normalize and build R for one channel
    function void interpolate(int unsigned channel, int unsigned offset,
                              output longint rotation[9], output longint translation[3]);
      logic [63:0] start_q;
      logic [63:0] start_t;
      logic [63:0] end_q;
      logic [63:0] end_t;
      longint a;
      longint qi[4];
      longint qn[4];
      longint n;
      longint f;
      longint qw;
      longint qx;
      longint qy;
      longint qz;

      start_q = pose_table[4*channel];
      start_t = pose_table[4*channel + 1];
      end_q = pose_table[4*channel + 2];
      end_t = pose_table[4*channel + 3];

      // Interpolate q and t
      a = alpha(longint'(offset), longint'(start_t[63:48]));
      for (int k = 0; k < 4; k++)
        qi[k] = sat16(field16(start_q, k) + rnd(a * (field16(end_q, k) - field16(start_q, k)), 14));
      for (int k = 0; k < 3; k++)
        translation[k] = sat16(field16(start_t, k) + rnd(a * (field16(end_t, k) - field16(start_t, k)), 14));

      // Normalize q
      n = 0;
      for (int k = 0; k < 4; k++)
        n += rnd(qi[k] * qi[k], 14);
      f = 49152 - n;
      for (int k = 0; k < 4; k++)
        qn[k] = sat16(rnd(qi[k] * f, 15));

      // Build R
      qw = qn[0];
      qx = qn[1];
      qy = qn[2];
      qz = qn[3];
      rotation[0] = sat16(16384 - 2 * (product(qy, qy) + product(qz, qz)));
      rotation[1] = sat16(2 * (product(qx, qy) - product(qw, qz)));
      rotation[2] = sat16(2 * (product(qx, qz) + product(qw, qy)));
      rotation[3] = sat16(2 * (product(qx, qy) + product(qw, qz)));
      rotation[4] = sat16(16384 - 2 * (product(qx, qx) + product(qz, qz)));
      rotation[5] = sat16(2 * (product(qy, qz) - product(qw, qx)));
      rotation[6] = sat16(2 * (product(qx, qz) - product(qw, qy)));
      rotation[7] = sat16(2 * (product(qy, qz) + product(qw, qx)));
      rotation[8] = sat16(16384 - 2 * (product(qx, qx) + product(qy, qy)));
    endfunction

    function bit pose_known(int unsigned channel);
      return pose_written[4*channel] && pose_written[4*channel + 1]
          && pose_written[4*channel + 2] && pose_written[4*channel + 3];
    endfunction

    static function longint alpha(longint offset, longint reciprocal);
      longint value;
      value = rnd(offset * reciprocal, 16);
      return (value > 16384) ? 16384 : value;
    endfunction

    static function longint product(longint a, longint b);
      return rnd(a * b, 14);
    endfunction

    // Move a point into the current frame
    static function void transform(longint rotation[9], longint translation[3], longint offset[3],
                                   longint point[3], output longint q[3]);
      for (int a = 0; a < 3; a++)
        q[a] = sat16(rnd(rotation[3*a] * point[0], 14)
                   + rnd(rotation[3*a + 1] * point[1], 14)
                   + rnd(rotation[3*a + 2] * point[2], 14)
                   + translation[a] - offset[a]);
    endfunction

    // Log2 of a legal edge, -1 otherwise
    static function int edge_shift(logic [6:0] edge_cm);
      case (edge_cm)
        7'd4:    return 2;
        7'd8:    return 3;
        7'd16:   return 4;
        7'd32:   return 5;
        7'd64:   return 6;
        default: return -1;
      endcase
    endfunction

    // Pack a sort word
    static function bit [63:0] sort_word(int unsigned s, longint q[3], int unsigned age, int unsigned intensity);
      int unsigned m;
      bit [63:0] word;
      bit [63:0] low_mask;
      bit [63:0] key_mask;
      bit [7:0] inverted;
      longint key;
      m = 16 - s;
      low_mask = (64'(1) << s) - 1;
      key_mask = (64'(1) << m) - 1;
      word = '0;
      for (int a = 0; a < 3; a++) begin
        key = q[a] >>> s;
        word |= ((64'(key) + (64'(1) << (m - 1))) & key_mask) << (15 + 3*s + a*m);
        word |= (64'(q[a]) & low_mask) << (3 + a*s);
      end
      word |= 64'(age & 15) << (11 + 3*s);
      inverted = 8'(32'd255 - intensity);
      word |= 64'(inverted) << (3 + 3*s);
      return word;
    endfunction

    static function int unsigned word_age(bit [63:0] word, int unsigned s);
      return 32'((word >> (11 + 3*s)) & 64'd15);
    endfunction

    // Unpack a run's first word into a voxel beat
    static function logic [127:0] voxel_beat(bit [63:0] word, int unsigned s, bit [15:0] mask, int unsigned count);
      int unsigned m;
      bit [127:0] beat;
      longint key;
      longint low;
      longint q;
      m = 16 - s;
      beat = '0;
      for (int a = 0; a < 3; a++) begin
        key = longint'((word >> (15 + 3*s + a*m)) & ((64'(1) << m) - 1)) - (longint'(1) <<< (m - 1));
        low = longint'((word >> (3 + a*s)) & ((64'(1) << s) - 1));
        q = key * (longint'(1) <<< s) + low;
        beat[14*a +: 14] = key[13:0];
        beat[42 + 16*a +: 16] = q[15:0];
      end
      beat[97:90] = 8'(255 - ((word >> (3 + 3*s)) & 255));
      beat[101:98] = 4'(word_age(word, s));
      beat[117:102] = mask;
      beat[125:118] = 8'(count);
      return beat;
    endfunction

    // Stimulus helpers

    // Pack four 16-bit fields from bit 0: a quaternion (w, x, y, z) or a translation (x, y, z, reciprocal)
    static function logic [63:0] pose_word(int field0, int field1, int field2, int field3);
      return {16'(field3), 16'(field2), 16'(field1), 16'(field0)};
    endfunction

    // Round 2^30 / D to the nearest integer
    static function longint reciprocal(longint duration);
      return ((longint'(1) <<< 31) + duration) / (2 * duration);
    endfunction

    static function logic [63:0] point_record(int x, int y, int z, int intensity);
      return {8'h0, 8'(intensity), 16'(z), 16'(y), 16'(x)};
    endfunction

    static function logic [127:0] header_beat(int unsigned age, int unsigned offset, bit close);
      logic [127:0] beat;
      beat = '0;
      beat[3:0] = 4'(age);
      beat[31:16] = 16'(offset);
      beat[32] = close;
      return beat;
    endfunction

    static function logic [127:0] config_beat(logic [7:0] address, logic [63:0] data);
      return {data, 56'h0, address};
    endfunction

    static function logic [127:0] read_beat(logic [7:0] address);
      return {120'h0, address};
    endfunction

    static function logic [127:0] readback_beat(logic [7:0] address, logic [63:0] data);
      return {56'h0, address, data};
    endfunction

  endclass

endpackage
