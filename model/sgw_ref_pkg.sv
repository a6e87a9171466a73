// ============================================================================
// sgw_ref_pkg.sv
// Reference model of the transaction walker
// ============================================================================

package sgw_ref_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  typedef logic [511:0] line_t;
  typedef bit   [63:0]  addr_t;

  localparam int unsigned MAGIC_HEADER     = 32'h5347574C;
  localparam int unsigned MAGIC_COMMIT     = 32'h5347574D;
  localparam int unsigned ID_VALUE         = 32'h53475701;
  localparam int          MAX_READ_LATENCY = 64;
  localparam int          ACK_BOUND        = 60;
  localparam int          DRAIN_CYCLES     = 128;
  localparam int          MAX_SEGMENTS     = 16;
  localparam int          RECORD_LINES     = 64;

  localparam bit [1:0] KIND_HEAD     = 2'd0;
  localparam bit [1:0] KIND_SEGMENT  = 2'd1;
  localparam bit [1:0] KIND_LINK     = 2'd2;
  localparam bit [1:0] KIND_RESERVED = 2'd3;

  localparam int STATUS_OK        = 0;
  localparam int STATUS_DESCRIPTOR = 1;
  localparam int STATUS_LOG_SIZE  = 2;

  // ==========================================================================
  // Random numbers (splitmix64, so every simulator draws the same scenario)
  // ==========================================================================

  class sgw_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed;
    endfunction

    function bit [63:0] next();
      bit [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    // Uniform in lo..hi inclusive
    function int unsigned range(int unsigned lo, int unsigned hi);
      bit [63:0] span;
      if (hi <= lo) return lo;
      span = 64'(hi - lo) + 64'd1;
      return lo + int'(next() % span);
    endfunction

    function bit chance(int unsigned percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // ==========================================================================
  // CRC-32C
  // ==========================================================================

  bit [31:0] crc_table [256];
  bit        crc_table_ready = 1'b0;

  function automatic void crc_init();
    bit [31:0] c;
    if (crc_table_ready) return;
    for (int n = 0; n < 256; n++) begin
      c = 32'(n);
      for (int b = 0; b < 8; b++) begin
        c = c[0] ? ((c >> 1) ^ 32'h82F6_3B78) : (c >> 1);
      end
      crc_table[n] = c;
    end
    crc_table_ready = 1'b1;
  endfunction

  // The running value starts at 0xFFFFFFFF and is inverted once at the end.
  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] data);
    return (crc >> 8) ^ crc_table[crc[7:0] ^ data];
  endfunction

  function automatic bit [31:0] crc_line(bit [31:0] crc, line_t line);
    bit [31:0] c;
    c = crc;
    for (int k = 0; k < 64; k++) begin
      c = crc_byte(c, line[8*k +: 8]);
    end
    return c;
  endfunction

  function automatic bit [31:0] crc_string(string text);
    bit [31:0] c;
    crc_init();
    c = 32'hFFFF_FFFF;
    for (int k = 0; k < text.len(); k++) begin
      c = crc_byte(c, text[k]);
    end
    return ~c;
  endfunction

  // ==========================================================================
  // Line helpers
  // ==========================================================================

  function automatic line_t merge_line(line_t old_line, line_t new_line, bit [63:0] byte_enable);
    line_t result;
    result = old_line;
    for (int k = 0; k < 64; k++) begin
      if (byte_enable[k]) result[8*k +: 8] = new_line[8*k +: 8];
    end
    return result;
  endfunction

  // Byte enables of a single contiguous range lo..hi
  function automatic bit [63:0] range_enables(int lo, int hi);
    bit [63:0] be;
    be = '0;
    for (int k = lo; k <= hi; k++) be[k] = 1'b1;
    return be;
  endfunction

  function automatic bit is_contiguous(bit [63:0] be);
    bit [65:0] padded;
    int        edges;
    padded = {1'b0, be, 1'b0};
    edges  = 0;
    for (int k = 1; k < 66; k++) begin
      if (padded[k] != padded[k-1]) edges++;
    end
    return edges == 2;
  endfunction

  // Pseudo-random content of a line never written
  function automatic line_t default_line(addr_t line_address);
    line_t line;
    for (int k = 0; k < 8; k++) begin
      line[64*k +: 64] = mix64({line_address[60:0], 3'(k)} ^ 64'h5A5A_0000_C3C3_0000);
    end
    return line;
  endfunction

  // ==========================================================================
  // Sparse media image, optionally layered over a parent image
  // ==========================================================================

  class sgw_image;
    line_t    lines [addr_t];
    sgw_image parent;

    function new(sgw_image under = null);
      parent = under;
    endfunction

    function line_t read(addr_t line_address);
      if (lines.exists(line_address)) return lines[line_address];
      if (parent != null) return parent.read(line_address);
      return default_line(line_address);
    endfunction

    function void write(addr_t line_address, line_t data, bit [63:0] byte_enable);
      lines[line_address] = merge_line(read(line_address), data, byte_enable);
    endfunction

    function void put(addr_t line_address, line_t data);
      lines[line_address] = data;
    endfunction

    function bit [7:0] read_byte(addr_t byte_address);
      line_t line;
      line = read(byte_address >> 6);
      return line[8*byte_address[5:0] +: 8];
    endfunction

    function void write_byte(addr_t byte_address, bit [7:0] value);
      line_t line;
      line = read(byte_address >> 6);
      line[8*byte_address[5:0] +: 8] = value;
      lines[byte_address >> 6] = line;
    endfunction

    function void erase(addr_t line_address);
      if (lines.exists(line_address)) lines.delete(line_address);
    endfunction
  endclass

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  function automatic bit [127:0] make_descriptor(addr_t address, bit [31:0] length, bit [15:0] tag,
                                                 bit [1:0] kind, bit last, bit [4:0] count);
    bit [127:0] d;
    d = '0;
    d[63:0]    = address;
    d[95:64]   = length;
    d[111:96]  = tag;
    d[113:112] = kind;
    d[114]     = last;
    d[124:120] = count;
    return d;
  endfunction

  function automatic bit [127:0] make_head(addr_t source, bit [31:0] length, bit [15:0] tag,
                                           int count, bit last);
    return make_descriptor(source, length, tag, KIND_HEAD, last, 5'(count));
  endfunction

  function automatic bit [127:0] make_segment(addr_t destination, bit [31:0] length, bit last);
    return make_descriptor(destination, length, 16'h0, KIND_SEGMENT, last, 5'd0);
  endfunction

  function automatic bit [127:0] make_link(addr_t target);
    return make_descriptor(target, 32'h0, 16'h0, KIND_LINK, 1'b0, 5'd0);
  endfunction

  function automatic void write_descriptor(sgw_image image, addr_t byte_address, bit [127:0] d);
    line_t line;
    line = image.read(byte_address >> 6);
    line[128*byte_address[5:4] +: 128] = d;
    image.put(byte_address >> 6, line);
  endfunction

  function automatic bit [127:0] read_descriptor(sgw_image image, addr_t byte_address);
    line_t line;
    line = image.read(byte_address >> 6);
    return line[128*byte_address[5:4] +: 128];
  endfunction

  // Writes a chain descriptor by descriptor, with links placed at random
  class sgw_chain_writer;
    sgw_image image;
    sgw_image mirror;
    sgw_rng   rng;
    addr_t    position;
    addr_t    next_block;
    int       link_percent;
    // Unused fields and ignored bits get random values, to show that they are ignored:
    // bit 0 link address bits 3:0, bit 1 link LENGTH, bit 2 segment TAG and COUNT,
    // bit 3 bits 119:115 and 127:125 of heads and segments, bit 4 link TAG,
    // bit 5 link LAST, bit 6 link bits 127:115 other than LAST
    bit       noisy;
    bit [6:0] noise_mask;
    bit       show;

    function new(sgw_image target, sgw_rng random, addr_t start, addr_t free_space, int links);
      image        = target;
      rng          = random;
      position     = start;
      next_block   = free_space;
      link_percent = links;
      noisy        = 1'b1;
      noise_mask   = 7'h7F;
      show         = 1'b0;
      mirror       = null;
    endfunction

    function void store(addr_t byte_address, bit [127:0] d);
      if (show) begin
        $display("descriptor %h: kind %0d address %h length %h tag %h last %b count %0d bits 127:115 %h",
                 byte_address, d[113:112], d[63:0], d[95:64], d[111:96], d[114], d[124:120],
                 {d[127:125], d[119:115]});
      end
      write_descriptor(image, byte_address, d);
      if (mirror != null) write_descriptor(mirror, byte_address, d);
    endfunction

    // Head and segments of one transaction
    function void transaction(addr_t source, bit [15:0] tag, addr_t destinations [$],
                              int unsigned lengths [$], bit last);
      bit [31:0] total;
      total = 0;
      foreach (lengths[j]) total = total + lengths[j];
      put(make_head(source, total, tag, destinations.size(), last));
      foreach (destinations[j]) put(make_segment(destinations[j], lengths[j], j == destinations.size() - 1));
    endfunction

    function addr_t new_block();
      addr_t block;
      block      = next_block + 64'(16 * rng.range(0, 3));
      next_block = next_block + 64'h400;
      return block;
    endfunction

    function void link_to(addr_t target);
      bit [127:0] d;
      d = make_link(target | (noisy && noise_mask[0] ? 64'(rng.range(0, 15)) : 64'h0));
      if (noisy && noise_mask[1]) d[95:64]  = rng.next();
      if (noisy && noise_mask[4]) d[111:96] = rng.next();
      if (noisy && noise_mask[5]) d[114]    = rng.next();
      if (noisy && noise_mask[6]) begin
        d[119:115] = rng.next();
        d[127:120] = rng.next();
      end
      store(position, d);
      position = target;
    endfunction

    function void put(bit [127:0] d);
      if (rng.chance(link_percent)) link_to(new_block());
      if (noisy && noise_mask[3]) begin
        d[119:115] = rng.next();
        d[127:125] = rng.next();
      end
      if (noisy && noise_mask[2]) begin
        if (d[113:112] == KIND_SEGMENT) begin
          d[111:96]  = rng.next();
          d[124:120] = rng.next();
        end
      end
      store(position, d);
      position = position + 64'd16;
    endfunction
  endclass

  // ==========================================================================
  // Expected transactions and records
  // ==========================================================================

  typedef class sgw_txn;

  class sgw_record;
    int      seq;
    sgw_txn  txn;
    int      segment;
    addr_t   first_line;
    int      lines;
    bit [63:0] enables [64];
    line_t   data [64];
    // Allowed old contents of line i: options old_first[i] .. old_first[i]+old_count[i]-1
    line_t   old_options [$];
    int      old_first [64];
    int      old_count [64];
    // Source lines that feed data line i
    addr_t   source_low [64];
    addr_t   source_high [64];
    // Bytes of line i whose source lies in the transaction's own destination,
    // which may hold old or new source data, and the line's entry in line_writes
    bit [63:0] loose [64];
    int      write_index [64];

    // Bench state
    bit      header_seen       = 1'b0;
    int      header_position   = 0;
    int      log_acked         = 0;
    int      log_tags_total    = 0;
    bit      fence_clear       = 1'b0;
    longint  fence_clear_cycle = -1;
    int      data_written      = 0;
    int      data_acked        = 0;
    bit      latency_checked   = 1'b0;
  endclass

  class sgw_txn;
    int      index;
    bit [15:0] command_id;
    bit [15:0] tag;
    int      status;
    bit      end_flag;
    int      number;
    addr_t   source;
    bit [32:0] length;
    addr_t   seg_destination [$];
    int unsigned seg_length [$];
    addr_t   descriptor_lines [$];
    sgw_record records [$];
    int      data_writes = 0;

    // Bench state
    int      data_acked       = 0;
    bit      commit_presented = 1'b0;
    bit      commit_accepted  = 1'b0;
    bit      commit_acked     = 1'b0;
    int      commit_position  = 0;
    bit      completed        = 1'b0;
    longint  first_write_cycle;
    longint  data_acked_cycle;
    longint  commit_presented_cycle;
    longint  commit_acked_cycle;
  endclass

  function automatic longint log_bound(longint unsigned length, int segments);
    longint d;
    d = longint'(length / 64) + 2 * segments;
    return d + d / 64 + segments + 1;
  endfunction

  // ==========================================================================
  // Model of one epoch (from one rst_n to the next)
  // ==========================================================================

  typedef struct {
    int        number;
    bit [63:0] enables;
    line_t     data;
  } line_write_t;

  class sgw_model;
    sgw_image    initial_image;
    sgw_image    applied;
    sgw_txn      txns [$];
    sgw_record   records [$];
    int          next_number;
    int          next_seq;
    int          seq_base;
    int          log_size;
    addr_t       log_base;
    line_write_t line_writes [addr_t][$];
    int          old_reads [addr_t];
    bit          source_lines [addr_t];
    string       last_error;

    function new(sgw_image start, addr_t base, int size, int first_number = 0, int first_seq = 0);
      initial_image = start;
      applied       = new(start);
      next_number   = first_number;
      next_seq      = first_seq;
      seq_base      = first_seq;
      log_base      = base;
      log_size      = size;
    endfunction

    // Follows links from byte address at, returns the next other descriptor
    function bit [127:0] next_descriptor(ref addr_t at, ref addr_t lines_used [$]);
      bit [127:0] d;
      for (int hops = 0; hops < 1000; hops++) begin
        d = read_descriptor(initial_image, at);
        lines_used.push_back(at >> 6);
        if (d[113:112] != KIND_LINK) begin
          at = at + 64'd16;
          return d;
        end
        at = {d[63:4], 4'h0};
      end
      $fatal(1, "model: link loop in a chain");
      return '0;
    endfunction

    function sgw_txn new_txn(bit [15:0] command_id);
      sgw_txn t;
      t                   = new();
      t.index             = txns.size();
      t.command_id        = command_id;
      t.number                 = -1;
      t.status                 = STATUS_OK;
      t.first_write_cycle      = -1;
      t.data_acked_cycle       = -1;
      t.commit_presented_cycle = -1;
      t.commit_acked_cycle     = -1;
      txns.push_back(t);
      return t;
    endfunction

    // Walks one command's chain as section 3 describes and appends its transactions
    function void add_command(addr_t chain, bit [15:0] command_id);
      addr_t      at;
      bit [127:0] d;
      bit [127:0] s;
      sgw_txn     t;
      longint unsigned sum;
      int         count;
      bit         chain_done;

      at         = {chain[63:4], 4'h0};
      chain_done = 1'b0;
      while (!chain_done) begin
        t = new_txn(command_id);
        d = next_descriptor(at, t.descriptor_lines);

        if (d[113:112] != KIND_HEAD) begin
          t.tag      = 16'h0;
          t.status   = STATUS_DESCRIPTOR;
          t.end_flag = 1'b1;
          break;
        end

        t.tag    = d[111:96];
        t.source = d[63:0];
        t.length = {1'b0, d[95:64]};
        count    = int'(d[124:120]);
        if (count == 0 || count > MAX_SEGMENTS || d[95:64] == 0) begin
          t.status   = STATUS_DESCRIPTOR;
          t.end_flag = 1'b1;
          break;
        end

        sum = '0;
        for (int j = 0; j < count; j++) begin
          s = next_descriptor(at, t.descriptor_lines);
          if (s[113:112] != KIND_SEGMENT || s[95:64] == 0 || s[114] != (j == count - 1)) begin
            t.status = STATUS_DESCRIPTOR;
            break;
          end
          t.seg_destination.push_back(s[63:0]);
          t.seg_length.push_back(s[95:64]);
          sum = sum + 64'(s[95:64]);
        end
        if (t.status == STATUS_OK && sum != 64'(t.length)) t.status = STATUS_DESCRIPTOR;
        if (t.status != STATUS_OK) begin
          t.end_flag = 1'b1;
          break;
        end

        if (log_bound(t.length, count) > log_size - 1) begin
          t.status   = STATUS_LOG_SIZE;
          t.end_flag = d[114];
        end else begin
          build_records(t);
          t.end_flag = d[114];
        end
        chain_done = d[114];
      end
    endfunction

    // Cuts the segments into records and computes every expected write
    function void build_records(sgw_txn t);
      longint unsigned offset;
      line_t           prior [addr_t];
      line_t           segment_writes [addr_t][$];
      bit [63:0]       segment_enables [addr_t][$];

      t.number    = next_number;
      next_number = next_number + 1;
      offset      = 0;

      for (int j = 0; j < t.seg_destination.size(); j++) begin
        addr_t dst;
        addr_t first;
        addr_t last;
        int unsigned len;
        dst   = t.seg_destination[j];
        len   = t.seg_length[j];
        first = dst >> 6;
        last  = (dst + 64'(len) - 1) >> 6;

        for (addr_t start = first; start <= last; start = start + RECORD_LINES) begin
          sgw_record r;
          r            = new();
          r.seq        = next_seq;
          next_seq     = next_seq + 1;
          r.txn        = t;
          r.segment    = j;
          r.first_line = start;
          r.lines      = (last - start + 1 > RECORD_LINES) ? RECORD_LINES : int'(last - start + 1);

          for (int i = 0; i < r.lines; i++) begin
            addr_t x;
            addr_t lo_byte;
            addr_t hi_byte;
            line_t line;
            line_t option;
            x       = start + 64'(i);
            lo_byte = (x << 6) < dst ? dst : (x << 6);
            hi_byte = ((x << 6) + 63) > (dst + 64'(len) - 1) ? (dst + 64'(len) - 1) : ((x << 6) + 63);
            r.enables[i] = range_enables(int'(lo_byte[5:0]), int'(hi_byte[5:0]));
            // Source bytes as earlier transactions leave them (R4 on source reads)
            line        = '0;
            r.loose[i]  = '0;
            for (addr_t b = lo_byte; b <= hi_byte; b++) begin
              addr_t from;
              from = t.source + offset + (b - dst);
              line[8*b[5:0] +: 8] = applied.read_byte(from);
              if (own_destination(t, from)) r.loose[i][b[5:0]] = 1'b1;
            end
            r.data[i]        = line;
            r.source_low[i]  = (t.source + offset + (lo_byte - dst)) >> 6;
            r.source_high[i] = (t.source + offset + (hi_byte - dst)) >> 6;
            source_lines[r.source_low[i]]  = 1'b1;
            source_lines[r.source_high[i]] = 1'b1;

            // Old line: the image before this transaction, plus any prefix of the
            // earlier segments' writes to the line (that order is free)
            if (!prior.exists(x)) prior[x] = applied.read(x);
            option        = prior[x];
            r.old_first[i] = r.old_options.size();
            r.old_options.push_back(option);
            if (segment_writes.exists(x)) begin
              for (int w = 0; w < segment_writes[x].size(); w++) begin
                option = merge_line(option, segment_writes[x][w], segment_enables[x][w]);
                r.old_options.push_back(option);
              end
            end
            r.old_count[i] = r.old_options.size() - r.old_first[i];
            segment_writes[x].push_back(line);
            segment_enables[x].push_back(r.enables[i]);
            old_reads[x] = old_reads.exists(x) ? old_reads[x] + 1 : 1;
            t.data_writes++;
          end
          t.records.push_back(r);
          records.push_back(r);
        end
        offset = offset + 64'(len);
      end

      // Apply the transaction, segment by segment
      foreach (t.records[q]) begin
        sgw_record r;
        r = t.records[q];
        for (int i = 0; i < r.lines; i++) begin
          line_write_t w;
          addr_t x;
          x         = r.first_line + 64'(i);
          w.number  = t.number;
          w.enables = r.enables[i];
          w.data    = r.data[i];
          r.write_index[i] = line_writes[x].size();
          line_writes[x].push_back(w);
          applied.write(x, r.data[i], r.enables[i]);
        end
      end
    endfunction

    // Whether a byte lies in one of the transaction's own destination segments
    function bit own_destination(sgw_txn t, addr_t byte_address);
      foreach (t.seg_destination[j]) begin
        if (byte_address >= t.seg_destination[j] && byte_address < t.seg_destination[j] + 64'(t.seg_length[j])) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Takes the bytes that the block wrote where the model leaves them open
    function void adopt(sgw_record r, int i, line_t written);
      addr_t x;
      line_t mask;
      x    = r.first_line + 64'(i);
      mask = '0;
      for (int k = 0; k < 64; k++) mask[8*k +: 8] = {8{r.loose[i][k]}};
      r.data[i] = (r.data[i] & ~mask) | (written & mask);
      line_writes[x][r.write_index[i]].data = r.data[i];
    endfunction

    function sgw_record record_by_seq(int seq);
      if (seq < seq_base || seq - seq_base >= records.size()) return null;
      return records[seq - seq_base];
    endfunction

    // Line x with transactions 0..k applied
    function line_t expected_line(addr_t x, int k);
      line_t line;
      line = initial_image.read(x);
      if (line_writes.exists(x)) begin
        for (int w = 0; w < line_writes[x].size(); w++) begin
          if (line_writes[x][w].number <= k) begin
            line = merge_line(line, line_writes[x][w].data, line_writes[x][w].enables);
          end
        end
      end
      return line;
    endfunction

  endclass

  // ==========================================================================
  // Record and commit lines
  // ==========================================================================

  function automatic line_t header_line(int seq, int number, bit [15:0] tag, int lines,
                                        addr_t first_line, bit [31:0] crc);
    line_t h;
    h = '0;
    h[31:0]    = MAGIC_HEADER;
    h[63:32]   = 32'(seq);
    h[95:64]   = 32'(number);
    h[111:96]  = tag;
    h[119:112] = 8'(lines);
    h[191:128] = {6'h0, first_line[57:0]};
    h[511:480] = crc;
    return h;
  endfunction

  function automatic line_t commit_line(int records, int number, bit [15:0] tag);
    line_t   c;
    bit [31:0] crc;
    crc_init();
    c = '0;
    c[31:0]   = MAGIC_COMMIT;
    c[63:32]  = 32'(records);
    c[95:64]  = 32'(number);
    c[111:96] = tag;
    crc = ~crc_line(32'hFFFF_FFFF, c);
    c[511:480] = crc;
    return c;
  endfunction

  function automatic bit [31:0] record_crc(line_t old_lines [$], line_t header);
    bit [31:0] c;
    crc_init();
    c = 32'hFFFF_FFFF;
    foreach (old_lines[i]) c = crc_line(c, old_lines[i]);
    header[511:480] = '0;
    c = crc_line(c, header);
    return ~c;
  endfunction

  // ==========================================================================
  // Recovery (interface specification, section 5.6)
  // ==========================================================================

  typedef struct {
    int    seq;
    int    position;
    int    lines;
    addr_t first_line;
  } undo_t;

  // Reads the log positions given, undoes uncommitted records into image, and
  // returns K, the highest committed transaction number (-1 for none).
  function automatic int recover(sgw_image image, addr_t log_base, int log_size, int positions [$]);
    int    k;
    undo_t undo [$];
    line_t line;
    line_t old_lines [$];

    crc_init();
    k = -1;
    foreach (positions[p]) begin
      line = image.read(log_base + 64'(positions[p]));
      if (line[31:0] == MAGIC_COMMIT) begin
        line_t check;
        check = line;
        check[511:480] = '0;
        if (~crc_line(32'hFFFF_FFFF, check) == line[511:480] && int'(line[95:64]) > k) begin
          k = int'(line[95:64]);
        end
      end
    end

    foreach (positions[p]) begin
      line = image.read(log_base + 64'(positions[p]));
      if (line[31:0] == MAGIC_HEADER && line[119:112] >= 1 && line[119:112] <= 64) begin
        undo_t u;
        u.seq        = int'(line[63:32]);
        u.position   = positions[p];
        u.lines      = int'(line[119:112]);
        u.first_line = line[191:128];
        old_lines.delete();
        for (int i = 0; i < u.lines; i++) begin
          old_lines.push_back(image.read(log_base + 64'((positions[p] - u.lines + i + log_size) % log_size)));
        end
        if (record_crc(old_lines, line) == line[511:480] && int'(line[95:64]) > k) begin
          undo.push_back(u);
        end
      end
    end

    undo.rsort(u) with (u.seq);
    foreach (undo[i]) begin
      for (int j = 0; j < undo[i].lines; j++) begin
        line = image.read(log_base + 64'((undo[i].position - undo[i].lines + j + log_size) % log_size));
        image.put(undo[i].first_line + 64'(j), line);
      end
    end
    return k;
  endfunction

  // ==========================================================================
  // Self-test of the model on its own
  // ==========================================================================

  function automatic int self_test();
    int        errors;
    sgw_image  media;
    sgw_image  crash;
    sgw_model  model;
    sgw_rng    rng;
    sgw_chain_writer chain;
    line_t     olds [$];
    line_t     h;
    int        positions [$];
    int        k;
    int        pos;

    errors = 0;
    if (crc_string("123456789") != 32'hE306_9283) begin
      $display("model: CRC-32C(\"123456789\") = %h, expected e3069283", crc_string("123456789"));
      errors++;
    end
    if (log_bound(65536, 1) != 1044) begin
      $display("model: log bound of 64 KiB in one segment is %0d, expected 1044", log_bound(65536, 1));
      errors++;
    end

    // Two transactions on one line, the second starting inside the first
    media = new();
    rng   = new(64'h1234);
    chain = new(media, rng, 64'h1000_0000, 64'h1000_4000, 30);
    chain.put(make_head(64'h2000_0000, 100, 16'h00A1, 1, 1'b0));
    chain.put(make_segment(64'h3000_0010, 100, 1'b1));
    chain.put(make_head(64'h2000_1000, 40, 16'h00A2, 2, 1'b1));
    chain.put(make_segment(64'h3000_0040, 20, 1'b0));
    chain.put(make_segment(64'h3000_0020, 20, 1'b1));
    model = new(media, 64'h0010_0000, 4096);
    model.add_command(64'h1000_0000, 16'h0007);
    if (model.txns.size() != 2 || model.records.size() != 3 || model.txns[1].end_flag != 1'b1 ||
        model.txns[0].status != STATUS_OK || model.txns[1].status != STATUS_OK) begin
      $display("model: chain walk gave %0d transactions and %0d records", model.txns.size(), model.records.size());
      errors++;
    end

    // Log of T0 (records 0 and 1) and T1 (records 2 and 3); T0 committed, T1 not
    crash = new(media);
    pos   = 0;
    foreach (model.records[r]) begin
      sgw_record rec;
      rec = model.records[r];
      olds.delete();
      for (int i = 0; i < rec.lines; i++) begin
        olds.push_back(rec.old_options[rec.old_first[i]]);
        crash.put(64'h0010_0000 + 64'(pos), rec.old_options[rec.old_first[i]]);
        positions.push_back(pos);
        pos++;
      end
      h = header_line(rec.seq, rec.txn.number, rec.txn.tag, rec.lines, rec.first_line, 32'h0);
      h[511:480] = record_crc(olds, h);
      crash.put(64'h0010_0000 + 64'(pos), h);
      positions.push_back(pos);
      pos++;
      if (r == 0) begin
        crash.put(64'h0010_0000 + 64'(pos), commit_line(1, 0, 16'h00A1));
        positions.push_back(pos);
        pos++;
      end
    end
    foreach (model.records[r]) begin
      for (int i = 0; i < model.records[r].lines; i++) begin
        crash.write(model.records[r].first_line + 64'(i), model.records[r].data[i], model.records[r].enables[i]);
      end
    end
    k = recover(crash, 64'h0010_0000, 4096, positions);
    if (k != 0) begin
      $display("model: recovery found K = %0d, expected 0", k);
      errors++;
    end
    foreach (model.line_writes[x]) begin
      if (crash.read(x) != model.expected_line(x, 0)) begin
        $display("model: recovery left line %h wrong", x);
        errors++;
      end
    end
    return errors;
  endfunction

endpackage
