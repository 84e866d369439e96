// Rysy-PCE engine testbench
module pce_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pce_pkg::MATCH_LANES;

  localparam int SLOTS = 4;
  localparam int NODES = 5;
  localparam int TOP_NODE = 2;
  localparam int PAGE_BYTES = 4096;
  localparam int PAGE_LINES = 256;
  localparam int MAX_PAGES = 256;
  localparam int MAX_LINES = MAX_PAGES * PAGE_LINES;
  localparam int MAX_DESCRIPTORS = 1024;
  localparam int QUEUE_DEPTH = 256;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int RING_TIMEOUT = 600;
  localparam int PROGRESS_LIMIT = 25000;
  localparam int MAX_ERRORS = 10;
  localparam int COVER_SPAN = 8;
  localparam logic [7:0] PFN_MARK = 8'hC3;
  localparam logic [7:0] STRANGER_MARK = 8'h3C;

  // engine ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic host_dsc_valid = 1'b0;
  logic host_dsc_ready;
  logic [63:0] host_dsc_data = '0;
  logic host_req_valid;
  logic host_req_ready = 1'b0;
  logic [39:0] host_req_pfn;
  logic [1:0] host_req_slot;
  logic host_pgd_valid = 1'b0;
  logic [3:0] host_pgd_ready;
  logic [1:0] host_pgd_slot = '0;
  logic [127:0] host_pgd_data = '0;
  logic host_pgd_last = 1'b0;
  logic host_snp_valid = 1'b0;
  logic [39:0] host_snp_pfn = '0;
  logic [15:0] host_snp_gen = '0;
  logic host_ret_valid;
  logic host_ret_ready = 1'b0;
  logic [63:0] host_ret_data;
  logic link_valid;
  logic link_ready = 1'b0;
  logic [127:0] link_data;
  logic link_last;
  logic [3:0] link_bytes;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // The engine's clock stops while a slice run drives the standalone slice alone.
  logic engine_clock_on = 1'b1;
  logic engine_clk;
  assign engine_clk = clk & engine_clock_on;

  pce_top dut (
    .clk(engine_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .host_dsc_valid(host_dsc_valid),
    .host_dsc_ready(host_dsc_ready),
    .host_dsc_data(host_dsc_data),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_pfn(host_req_pfn),
    .host_req_slot(host_req_slot),
    .host_pgd_valid(host_pgd_valid),
    .host_pgd_ready(host_pgd_ready),
    .host_pgd_slot(host_pgd_slot),
    .host_pgd_data(host_pgd_data),
    .host_pgd_last(host_pgd_last),
    .host_snp_valid(host_snp_valid),
    .host_snp_pfn(host_snp_pfn),
    .host_snp_gen(host_snp_gen),
    .host_ret_valid(host_ret_valid),
    .host_ret_ready(host_ret_ready),
    .host_ret_data(host_ret_data),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_data(link_data),
    .link_last(link_last),
    .link_bytes(link_bytes),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // standalone slice, driven at its own pins by the slice runs
  logic solo_clock_on = 1'b0;
  logic solo_clk;
  logic solo_rst_n = 1'b1;
  logic solo_ring_rst_n = 1'b0;
  logic solo_fill_valid = 1'b0;
  logic solo_fill_ready;
  logic [63:0] solo_fill_data = '0;
  logic solo_frm_valid;
  logic solo_frm_ready = 1'b0;
  logic [127:0] solo_frm_data;
  logic solo_frm_last;
  logic [3:0] solo_frm_bytes;
  logic solo_frm_stored;
  logic solo_frm_restart;
  logic solo_ring_out_valid;
  logic [7:0] solo_ring_out_data;
  logic [8:0] solo_scan_out;

  // The clock is stopped outside the slice runs; the enable changes while clk is low.
  assign solo_clk = clk & solo_clock_on;

  pce_slice solo (
    .clk(solo_clk),
    .ring_clk(ring_clk),
    .rst_n(solo_rst_n),
    .ring_rst_n(solo_ring_rst_n),
    .fill_valid(solo_fill_valid),
    .fill_ready(solo_fill_ready),
    .fill_data(solo_fill_data),
    .frm_valid(solo_frm_valid),
    .frm_ready(solo_frm_ready),
    .frm_data(solo_frm_data),
    .frm_last(solo_frm_last),
    .frm_bytes(solo_frm_bytes),
    .frm_stored(solo_frm_stored),
    .frm_restart(solo_frm_restart),
    .ring_in_valid(1'b0),
    .ring_in_data(8'h00),
    .ring_out_valid(solo_ring_out_valid),
    .ring_out_data(solo_ring_out_data),
    .scan_en(1'b0),
    .scan_in(9'h000),
    .scan_out(solo_scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real ring_phase_ns = 0.13;
  int errors = 0;
  longint cycle = 0;

  // random streams
  longint unsigned rng_test = 64'h1;
  longint unsigned rng_host = 64'h2;
  longint unsigned rng_link = 64'h3;
  longint unsigned rng_snoop = 64'h4;
  longint unsigned rng_ring = 64'h5;

  function automatic int unsigned draw(inout longint unsigned state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic bit chance(inout longint unsigned state, input int percent);
    return (draw(state) % 100) < 32'(percent);
  endfunction

  function automatic int pick(inout longint unsigned state, input int low, input int high);
    return low + int'(draw(state) % 32'(high - low + 1));
  endfunction

  function automatic void seed_streams(int value);
    longint unsigned base;
    base = 64'h9E37_79B9_7F4A_7C15 * longint'(value + 1);
    rng_test = base ^ 64'h0000_0000_0000_1111;
    rng_host = base ^ 64'h0000_0000_0022_0000;
    rng_link = base ^ 64'h0000_0333_0000_0000;
    rng_snoop = base ^ 64'h4444_0000_0000_0000;
    rng_ring = base ^ 64'h0505_0505_0505_0505;
  endfunction

  // verdict
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void fail_now(string message);
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  // case data
  logic [127:0] page_mem [MAX_LINES];
  logic [127:0] payload_mem [MAX_LINES];
  logic [63:0] index_mem [MAX_PAGES];
  logic [31:0] count_mem [1];
  int page_count = 0;

  function automatic int page_length(int page);
    return int'(index_mem[page][12:0]);
  endfunction

  function automatic bit page_stored(int page);
    return index_mem[page][13];
  endfunction

  function automatic int page_payload_lines(int page);
    return int'(index_mem[page][31:16]);
  endfunction

  function automatic int page_first_line(int page);
    return int'(index_mem[page][47:32]);
  endfunction

  function automatic int page_kind(int page);
    return int'(index_mem[page][55:48]);
  endfunction

  function automatic logic [7:0] page_byte(int page, int position);
    return page_mem[page * PAGE_LINES + position / 16][8 * (position % 16) +: 8];
  endfunction

  // Pages made by the bench are written by the reference model too, from the same plans, into the made case set,
  // which gives their exact frames.
  localparam int PART_ZEROS = 0;
  localparam int PART_RANDOM = 1;
  localparam int PART_COPY = 2;
  localparam int MADE_PAGES = 8;

  logic [127:0] made_pages [MADE_PAGES * PAGE_LINES];
  logic [127:0] made_payload [MADE_PAGES * PAGE_LINES];
  logic [63:0] made_index [MADE_PAGES];
  int made_available = 0;
  int made_count = 0;
  int payload_used = 0;

  // A plan has four entries a part: kind, byte count, and for a copy its distance and a mask that is XORed onto
  // each 4 bytes copied, byte 0 first. Bytes past the plan are 0.
  function automatic int make_page(int seed, int plan [$]);
    logic [7:0] bytes [PAGE_BYTES];
    longint unsigned state;
    int page;
    int out;
    page = page_count + made_count;
    if (page >= MAX_PAGES) fail_now("no room for another page made by the bench");
    if (made_count >= made_available) fail_now("the made case set has no page for another page made by the bench");
    state = 64'h9E37_79B9_7F4A_7C15 * longint'(seed + 1);
    foreach (bytes[k]) bytes[k] = 8'h00;
    out = 0;
    for (int part = 0; part + 3 < plan.size(); part += 4)
      for (int k = 0; k < plan[part + 1] && out < PAGE_BYTES; k++) begin
        if (plan[part] == PART_RANDOM) bytes[out] = 8'(draw(state));
        else if (plan[part] == PART_COPY) bytes[out] = bytes[out - plan[part + 2]] ^ 8'(plan[part + 3] >> (8 * (k % 4)));
        out++;
      end
    for (int line = 0; line < PAGE_LINES; line++)
      for (int k = 0; k < 16; k++) page_mem[page * PAGE_LINES + line][8 * k +: 8] = bytes[16 * line + k];

    // the model's page must be this one, and its frame becomes the expected one
    for (int line = 0; line < PAGE_LINES; line++)
      if (page_mem[page * PAGE_LINES + line] !== made_pages[made_count * PAGE_LINES + line])
        fail_now($sformatf("page %0d made by the bench differs from made case %0d at line %0d", page, made_count, line));
    index_mem[page] = made_index[made_count];
    index_mem[page][47:32] = 16'(payload_used);
    for (int line = 0; line < page_payload_lines(page); line++)
      payload_mem[payload_used + line] = made_payload[int'(made_index[made_count][47:32]) + line];
    payload_used += page_payload_lines(page);
    made_count++;
    return page;
  endfunction

  // Blocks of stride bytes, each a copy of the one before with one 4-byte word changed by a mask that keeps its
  // hash, so that a lane finds a candidate whose bytes differ from its own within the first 4.
  function automatic void plan_collisions(ref int plan [$], input int stride, input int step, input int blocks,
                                          input int masks [$]);
    plan.push_back(PART_RANDOM);
    plan.push_back(stride);
    plan.push_back(0);
    plan.push_back(0);
    for (int block = 1; block < blocks; block++) begin
      int offset;
      offset = block * step % (stride - 4);
      plan.push_back(PART_COPY);
      plan.push_back(offset);
      plan.push_back(stride);
      plan.push_back(0);
      plan.push_back(PART_COPY);
      plan.push_back(4);
      plan.push_back(stride);
      plan.push_back(masks[block % masks.size()]);
      plan.push_back(PART_COPY);
      plan.push_back(stride - 4 - offset);
      plan.push_back(stride);
      plan.push_back(0);
    end
  endfunction

  // bank, index and tag of a position whose 4 bytes are x
  function automatic logic [12:0] hash_of(logic [31:0] x);
    logic [31:0] mixed;
    mixed = x ^ {x[16:0], x[31:17]} ^ {x[24:0], x[31:25]};
    return mixed[12:0] ^ mixed[25:13] ^ {7'b0, mixed[31:26]};
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0: return "records";
      1: return "text";
      2: return "zero";
      3: return "short";
      4: return "sparse";
      5: return "incompressible";
      6: return "many_short";
      7: return "late_matches";
      default: return "unknown";
    endcase
  endfunction

  // frame payload under check
  logic [7:0] frame_bytes [PAGE_BYTES];
  logic [7:0] decoded [PAGE_BYTES];

  // Tokens are replayed byte by byte, so an overlapping match copies what it has just written.
  function automatic string decode_check(int page, int length, bit stored);
    int position;
    int out;
    bit short_run;
    if (stored) begin
      if (length != PAGE_BYTES) return $sformatf("stored frame of %0d bytes", length);
      for (int k = 0; k < PAGE_BYTES; k++)
        if (frame_bytes[k] !== page_byte(page, k))
          return $sformatf("stored byte %0d is %02h, page has %02h", k, frame_bytes[k], page_byte(page, k));
      return "";
    end
    if (length >= PAGE_BYTES) return $sformatf("compressed frame of %0d bytes", length);
    position = 0;
    out = 0;
    short_run = 1'b0;
    while (position < length) begin
      logic [7:0] head;
      head = frame_bytes[position];
      if (head < 8'h80) begin
        int count;
        count = int'(head) + 1;
        if (count > 16) return $sformatf("literal run of %0d bytes at token byte %0d", count, position);
        if (short_run) return $sformatf("literal run at token byte %0d follows a run of fewer than 16", position);
        if (position + 1 + count > length) return $sformatf("literal run at token byte %0d is cut short", position);
        if (out + count > PAGE_BYTES) return $sformatf("literal run at token byte %0d passes the page end", position);
        for (int k = 0; k < count; k++) decoded[out + k] = frame_bytes[position + 1 + k];
        out += count;
        position += 1 + count;
        short_run = count < 16;
      end else begin
        int match_length;
        int distance;
        if (position + 3 > length) return $sformatf("match at token byte %0d is cut short", position);
        match_length = int'({frame_bytes[position + 2][7:4], head[6:0]}) + 4;
        distance = int'({frame_bytes[position + 2][3:0], frame_bytes[position + 1]});
        if (distance == 0 || distance > out)
          return $sformatf("match at token byte %0d has distance %0d with %0d bytes out", position, distance, out);
        if (out + match_length > PAGE_BYTES)
          return $sformatf("match at token byte %0d of %0d bytes passes the page end", position, match_length);
        for (int k = 0; k < match_length; k++) decoded[out + k] = decoded[out + k - distance];
        out += match_length;
        position += 3;
        short_run = 1'b0;
      end
    end
    if (out != PAGE_BYTES) return $sformatf("tokens decode to %0d bytes", out);
    for (int k = 0; k < PAGE_BYTES; k++)
      if (decoded[k] !== page_byte(page, k))
        return $sformatf("decoded byte %0d is %02h, page has %02h", k, decoded[k], page_byte(page, k));
    return "";
  endfunction

  task automatic load_cases(string set);
    string folder;
    string names [4];
    int handle;
    folder = {"tests/cases/", set, "/"};
    names = '{"count.hex", "index.hex", "pages.hex", "payload.hex"};
    foreach (names[k]) begin
      handle = $fopen({folder, names[k]}, "r");
      if (handle == 0) fail_now($sformatf("case file %s%s is missing", folder, names[k]));
      $fclose(handle);
    end
    count_mem[0] = '0;
    $readmemh({folder, "count.hex"}, count_mem);
    page_count = int'(count_mem[0]);
    if (page_count < 1 || page_count > MAX_PAGES) fail_now($sformatf("%scount.hex gives %0d pages", folder, page_count));
    $readmemh({folder, "index.hex"}, index_mem, 0, page_count - 1);
    $readmemh({folder, "pages.hex"}, page_mem, 0, page_count * PAGE_LINES - 1);
    $readmemh({folder, "payload.hex"}, payload_mem);

    // case consistency
    for (int page = 0; page < page_count; page++) begin
      int length;
      int lines;
      string problem;
      length = page_length(page);
      lines = page_payload_lines(page);
      if (length < 1 || length > PAGE_BYTES || lines != (length + 15) / 16 || page_first_line(page) + lines > MAX_LINES
          || page_stored(page) != (length == PAGE_BYTES) || page_kind(page) > 7 || index_mem[page][63:56] != 0)
        fail_now($sformatf("%sindex.hex line %0d is inconsistent: %016h", folder, page, index_mem[page]));
      for (int k = 0; k < length; k++)
        frame_bytes[k] = payload_mem[page_first_line(page) + k / 16][8 * (k % 16) +: 8];
      problem = decode_check(page, length, page_stored(page));
      if (problem != "") fail_now($sformatf("case %s page %0d: expected payload does not give the page: %s", set, page, problem));
      if (page_first_line(page) + lines > payload_used) payload_used = page_first_line(page) + lines;
    end
    $display("cases %s: %0d pages", set, page_count);
  endtask

  task automatic load_made();
    string folder;
    int handle;
    folder = "tests/cases/made/";
    handle = $fopen({folder, "count.hex"}, "r");
    if (handle == 0) fail_now($sformatf("case file %scount.hex is missing", folder));
    $fclose(handle);
    count_mem[0] = '0;
    $readmemh({folder, "count.hex"}, count_mem);
    made_available = int'(count_mem[0]);
    if (made_available < 1 || made_available > MADE_PAGES)
      fail_now($sformatf("%scount.hex gives %0d pages", folder, made_available));
    $readmemh({folder, "index.hex"}, made_index, 0, made_available - 1);
    $readmemh({folder, "pages.hex"}, made_pages, 0, made_available * PAGE_LINES - 1);
    $readmemh({folder, "payload.hex"}, made_payload);
  endtask

  // CRC-32 of IEEE 802.3, reflected
  function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [127:0] beat);
    for (int k = 0; k < 128; k++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ beat[k]) ? 32'hEDB8_8320 : 32'h0);
    end
    return crc;
  endfunction

  // descriptors
  logic [63:0] desc_value [MAX_DESCRIPTORS];
  int desc_page [MAX_DESCRIPTORS];
  bit desc_accepted [MAX_DESCRIPTORS];
  bit desc_presented [MAX_DESCRIPTORS];
  bit desc_fetched [MAX_DESCRIPTORS];
  bit desc_filled [MAX_DESCRIPTORS];
  bit desc_ended [MAX_DESCRIPTORS];
  bit desc_on_link [MAX_DESCRIPTORS];
  bit desc_finished [MAX_DESCRIPTORS];
  bit desc_lost [MAX_DESCRIPTORS];
  longint desc_start [MAX_DESCRIPTORS];
  longint desc_accept_cycle [MAX_DESCRIPTORS];
  longint desc_p_cycle [MAX_DESCRIPTORS];
  longint desc_fill_cycle [MAX_DESCRIPTORS];
  longint desc_h_cycle [MAX_DESCRIPTORS];
  int desc_slot [MAX_DESCRIPTORS];
  int desc_last_fault [MAX_DESCRIPTORS];
  int desc_snoop_beat [MAX_DESCRIPTORS];
  logic [15:0] desc_snoop_gen [MAX_DESCRIPTORS];
  int desc_count = 0;
  int seq_of [logic [63:0]];
  int pfn_seqs [logic [39:0]][$];

  function automatic logic [39:0] desc_pfn(int seq);
    return desc_value[seq][39:0];
  endfunction

  function automatic logic [15:0] desc_gen(int seq);
    return desc_value[seq][55:40];
  endfunction

  function automatic int make_descriptor(int page, logic [39:0] pfn, logic [15:0] generation, bit given);
    int seq;
    seq = desc_count;
    if (seq >= MAX_DESCRIPTORS) fail_now("descriptor table of the bench is full");
    desc_count++;
    if (!given) begin
      pfn = {PFN_MARK, 24'(seq), 8'(page)};
      generation = 16'(draw(rng_test));
    end
    desc_value[seq] = {8'(seq), generation, pfn};
    desc_page[seq] = page;
    desc_accepted[seq] = 1'b0;
    desc_presented[seq] = 1'b0;
    desc_fetched[seq] = 1'b0;
    desc_filled[seq] = 1'b0;
    desc_ended[seq] = 1'b0;
    desc_on_link[seq] = 1'b0;
    desc_finished[seq] = 1'b0;
    desc_lost[seq] = 1'b0;
    desc_start[seq] = 0;
    desc_accept_cycle[seq] = -1;
    desc_p_cycle[seq] = -1;
    desc_fill_cycle[seq] = -1;
    desc_h_cycle[seq] = -1;
    desc_slot[seq] = -1;
    desc_last_fault[seq] = 0;
    desc_snoop_beat[seq] = -1;
    desc_snoop_gen[seq] = '0;
    seq_of[desc_value[seq]] = seq;
    pfn_seqs[pfn].push_back(seq);
    return seq;
  endfunction

  // traffic knobs
  int dsc_valid_pct = 100;
  int req_ready_pct = 100;
  int data_latency_max = 0;
  int data_gap_pct = 0;
  int data_switch_pct = 0;
  int ret_ready_pct = 100;
  int ret_stall_permille = 0;
  int ret_stall_max = 0;
  int link_ready_pct = 100;
  int link_stall_permille = 0;
  int link_stall_max = 0;
  longint link_open_from = 0;
  int link_period = 0;
  int link_sparse = 0;
  bit link_sparse_compressed = 1'b0;
  int link_phase = 0;
  longint link_anchor = 0;
  longint ret_open_from = 0;
  int snoop_pct = 0;
  int snoop_dirty_pct = 0;
  int stray_budget = 0;

  // planned snoops, by cycle
  logic [55:0] snoop_plan [longint];
  int snoop_base = 0;

  // main-domain model state
  int main_reset_cycles = 0;
  longint main_active_cycles = 0;
  longint last_progress = 0;
  int dsc_queue [$];
  bit dsc_showing = 1'b0;
  int dsc_showing_seq = -1;
  int req_order [$];
  bit req_waiting = 1'b0;
  int req_waiting_seq = -1;
  logic [39:0] req_waiting_pfn = '0;
  logic [1:0] req_waiting_slot = '0;
  int open_seq [SLOTS];
  int open_beats [SLOTS];
  int slot_dispatches [SLOTS];
  bit slot_after_stored [SLOTS];
  int stored_then_compressed [SLOTS];
  bit data_held [SLOTS];
  bit dirty_cover = 1'b0;
  int dirty_target [SLOTS][4];
  longint open_data_from [SLOTS];
  longint slot_closed [SLOTS];
  int slot_order [SLOTS][$];
  int returns_behind [$];
  int data_kind = 0;
  int data_seq = -1;
  bit ret_waiting = 1'b0;
  logic [63:0] ret_waiting_data = '0;
  int ret_waiting_seq = -1;
  int ret_stall_left = 0;
  bit link_waiting = 1'b0;
  logic [127:0] link_waiting_data = '0;
  logic link_waiting_last = 1'b0;
  logic [3:0] link_waiting_bytes = '0;
  int link_stall_left = 0;
  bit frame_open = 1'b0;
  int frame_seq = -1;
  int frame_length = 0;
  bit frame_stored = 1'b0;
  int frame_beats = 0;
  int frame_beat = 0;
  logic [31:0] frame_crc = '0;
  bit frame_checked = 1'b0;
  int dirty_seq [$];
  longint dirty_cycle [$];
  longint dsc_ready_low_run = 0;

  // counts since the last main reset
  longint accepted_total = 0;
  longint presented_total = 0;
  longint open_work = 0;
  longint beats_total = 0;
  longint frames_total = 0;
  longint frames_done = 0;
  longint dropped_total = 0;
  longint stray_total = 0;
  longint last_error_total = 0;
  longint slice_pages [SLOTS];
  longint slice_stored [SLOTS];
  longint slice_token_bytes [SLOTS];
  longint end_cycle_log [$];
  longint end_beats_log [$];
  int end_seq_log [$];

  // link_ready withdrawn while a frame's beat waits, by its index in the frame (header 0), and on the CRC beats
  localparam int LINK_BEATS = PAGE_LINES + 1;
  bit link_cover [LINK_BEATS];
  bit link_cover_crc [2];
  int link_beat_index = 0;

  // snoop edge coverage, offsets of counted-or-not snoops from P and H
  int cover_p [2 * COVER_SPAN + 1];
  int cover_h [2 * COVER_SPAN + 1];

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      open_seq[s] = -1;
      open_beats[s] = 0;
      slot_dispatches[s] = 0;
      slot_after_stored[s] = 1'b0;
      stored_then_compressed[s] = 0;
      data_held[s] = 1'b0;
      foreach (dirty_target[s][e]) dirty_target[s][e] = -1;
      open_data_from[s] = 0;
      slot_closed[s] = 0;
      slice_pages[s] = 0;
      slice_stored[s] = 0;
      slice_token_bytes[s] = 0;
    end
    foreach (cover_p[k]) begin
      cover_p[k] = 0;
      cover_h[k] = 0;
    end
  end

  function automatic void reset_models();
    for (int seq = 0; seq < desc_count; seq++)
      if (desc_accepted[seq] && !desc_finished[seq]) desc_lost[seq] = 1'b1;
    req_order.delete();
    req_waiting = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      open_seq[s] = -1;
      open_beats[s] = 0;
      slot_dispatches[s] = 0;
      slot_after_stored[s] = 1'b0;
      foreach (dirty_target[s][e]) dirty_target[s][e] = -1;
      slot_closed[s] = cycle;
      slot_order[s].delete();
      returns_behind.delete();
      slice_pages[s] = 0;
      slice_stored[s] = 0;
      slice_token_bytes[s] = 0;
    end
    dsc_showing = 1'b0;
    data_kind = 0;
    ret_waiting = 1'b0;
    ret_stall_left = 0;
    link_waiting = 1'b0;
    link_stall_left = 0;
    frame_open = 1'b0;
    accepted_total = 0;
    presented_total = 0;
    open_work = 0;
    frames_total = 0;
    frames_done = 0;
    dropped_total = 0;
    stray_total = 0;
    last_error_total = 0;
    dsc_ready_low_run = 0;
  endfunction

  // generation check, the window P-1 <= t <= H-3
  function automatic bit counted_snoop(int seq, longint h, output longint witness, input bit record = 1'b1);
    bit found;
    found = 1'b0;
    witness = -1;
    for (int k = 0; k < dirty_seq.size(); k++) begin
      if (dirty_seq[k] != seq) continue;
      if (record && dirty_cycle[k] - desc_p_cycle[seq] >= -COVER_SPAN && dirty_cycle[k] - desc_p_cycle[seq] <= COVER_SPAN)
        cover_p[int'(dirty_cycle[k] - desc_p_cycle[seq]) + COVER_SPAN]++;
      if (record && dirty_cycle[k] - h >= -COVER_SPAN && dirty_cycle[k] - h <= COVER_SPAN)
        cover_h[int'(dirty_cycle[k] - h) + COVER_SPAN]++;
      if (!found && dirty_cycle[k] >= desc_p_cycle[seq] - 1 && dirty_cycle[k] <= h - 3) begin
        found = 1'b1;
        witness = dirty_cycle[k];
      end
    end
    return found;
  endfunction

  function automatic int find_descriptor(logic [63:0] value, string where);
    if (!seq_of.exists(value)) begin
      fail($sformatf("%s carries descriptor %016h, which was never sent", where, value));
      return -1;
    end
    return seq_of[value];
  endfunction

  // a page ends once, on the link or on host_ret
  function automatic void end_descriptor(int seq, bit on_link, string where);
    longint witness;
    bit dirty;
    int slot;
    if (desc_lost[seq]) begin
      fail($sformatf("%s: page %016h was in flight at a main reset and must not come out", where, desc_value[seq]));
      return;
    end
    if (desc_ended[seq]) begin
      fail($sformatf("%s: page %016h ends a second time", where, desc_value[seq]));
      return;
    end
    if (!desc_filled[seq]) fail($sformatf("%s: page %016h ends before its 256 beats were taken", where, desc_value[seq]));
    desc_ended[seq] = 1'b1;
    desc_on_link[seq] = on_link;
    desc_h_cycle[seq] = cycle;
    dirty = counted_snoop(seq, cycle, witness);
    if (on_link && dirty)
      fail($sformatf("%s: page %016h leaves on the link, but the snoop of cycle %0d counts (P %0d, H %0d)",
                     where, desc_value[seq], witness, desc_p_cycle[seq], cycle));
    if (!on_link && !dirty)
      fail($sformatf("%s: page %016h is returned with no snoop in its window (P %0d, H %0d)",
                     where, desc_value[seq], desc_p_cycle[seq], cycle));
    slot = desc_slot[seq];
    if (slot >= 0) begin
      // A dirty page granted behind a stalled host_ret head is presented late, so a later frame of its slice may pass it.
      if (on_link) begin
        while (slot_order[slot].size() > 0 && slot_order[slot][0] != seq) begin
          int passed;
          longint passed_witness;
          passed = slot_order[slot][0];
          if (!counted_snoop(passed, cycle, passed_witness, 1'b0) || host_ret_valid !== 1'b1 || returns_behind.size() > 0) break;
          returns_behind.push_back(passed);
          void'(slot_order[slot].pop_front());
        end
      end else if (returns_behind.size() > 0 && returns_behind[0] == seq) begin
        void'(returns_behind.pop_front());
        slot_order[slot].push_front(seq);
      end else if (returns_behind.size() > 0) begin
        fail($sformatf("%s: page %016h is returned ahead of page %016h, which was granted before it", where,
                       desc_value[seq], desc_value[returns_behind[0]]));
      end
      if (slot_order[slot].size() == 0 || slot_order[slot][0] != seq) begin
        if (slot_order[slot].size() == 0)
          fail($sformatf("%s: slice %0d ends page %016h with no page fetched", where, slot, desc_value[seq]));
        else
          fail($sformatf("%s: slice %0d ends page %016h (P %0d) before page %016h (P %0d)", where, slot,
                         desc_value[seq], desc_p_cycle[seq], desc_value[slot_order[slot][0]], desc_p_cycle[slot_order[slot][0]]));
        foreach (slot_order[slot][k])
          if (slot_order[slot][k] == seq) begin
            slot_order[slot].delete(k);
            break;
          end
      end else begin
        void'(slot_order[slot].pop_front());
      end
      if (slot_after_stored[slot] && !page_stored(desc_page[seq])) stored_then_compressed[slot]++;
      slot_after_stored[slot] = page_stored(desc_page[seq]) && page_kind(desc_page[seq]) == 7;
      slice_pages[slot]++;
      if (page_stored(desc_page[seq])) slice_stored[slot]++;
      else slice_token_bytes[slot] += page_length(desc_page[seq]);
    end
    if (on_link) frames_total++;
    else dropped_total++;
    end_cycle_log.push_back(cycle);
    end_beats_log.push_back(beats_total);
    end_seq_log.push_back(seq);
  endfunction

  function automatic void finish_descriptor(int seq);
    if (seq < 0 || desc_finished[seq]) return;
    desc_finished[seq] = 1'b1;
    open_work--;
  endfunction

  // per-cycle observation
  function automatic void observe_descriptor();
    if (!dsc_showing) return;
    if (host_dsc_ready === 1'b1) begin
      int seq;
      seq = dsc_showing_seq;
      desc_accepted[seq] = 1'b1;
      desc_accept_cycle[seq] = cycle;
      req_order.push_back(seq);
      accepted_total++;
      open_work++;
      dsc_showing = 1'b0;
      last_progress = cycle;
      void'(dsc_queue.pop_front());
    end
  endfunction

  function automatic void observe_queue();
    longint queued;
    queued = accepted_total - presented_total;
    if (queued > QUEUE_DEPTH + 1)
      fail($sformatf("descriptor queue took %0d descriptors ahead of the fetches", queued));
    if (host_dsc_ready === 1'b0 && main_active_cycles > 12) begin
      dsc_ready_low_run++;
      if (queued < QUEUE_DEPTH - 2 && dsc_ready_low_run > 4)
        fail($sformatf("host_dsc_ready low for %0d cycles with %0d descriptors queued", dsc_ready_low_run, queued));
    end else begin
      dsc_ready_low_run = 0;
    end
  endfunction

  function automatic void observe_snoop();
    logic [39:0] pfn;
    if (host_snp_valid !== 1'b1) return;
    pfn = host_snp_pfn;
    if (!pfn_seqs.exists(pfn)) return;
    foreach (pfn_seqs[pfn][k]) begin
      int seq;
      seq = pfn_seqs[pfn][k];
      if (desc_gen(seq) != host_snp_gen) begin
        dirty_seq.push_back(seq);
        dirty_cycle.push_back(cycle);
      end
    end
  endfunction

  // A page holds its page buffer at least until ceil(4096 / L) cycles after its last beat, the time its groups take.
  localparam int COMPRESS_CYCLES = (PAGE_BYTES + MATCH_LANES - 1) / MATCH_LANES;

  // An undisturbed page's header follows its last beat within its group cycles and 40 more, twice the slice's
  // fixed overhead, which leaves room for the fill and link paths.
  localparam int PAGE_OVERHEAD_LIMIT = 40;

  function automatic int buffers_held(int slot, longint at);
    int held;
    held = 0;
    for (int seq = 0; seq < desc_count; seq++)
      if (desc_slot[seq] == slot && desc_presented[seq] && !desc_lost[seq]
          && (!desc_filled[seq] || at < desc_fill_cycle[seq] + COMPRESS_CYCLES))
        held++;
    return held;
  endfunction

  // Entries of a slice's in-flight table are written in turn, so the dispatch count gives the entry.
  function automatic void cover_dirty_entry(int seq, int slot);
    int entry;
    entry = slot_dispatches[slot] % 4;
    slot_dispatches[slot]++;
    if (!dirty_cover || dirty_target[slot][entry] >= 0) return;
    if (desc_snoop_beat[seq] < 0) begin
      desc_snoop_beat[seq] = 60;
      desc_snoop_gen[seq] = ~desc_gen(seq);
    end
    if (desc_snoop_gen[seq] != desc_gen(seq)) dirty_target[slot][entry] = seq;
  endfunction

  function automatic void observe_request();
    if (host_req_valid === 1'b1) begin
      if (req_waiting) begin
        if (host_req_pfn !== req_waiting_pfn || host_req_slot !== req_waiting_slot)
          fail($sformatf("fetch request changed from %h slot %0d to %h slot %0d before it was taken",
                         req_waiting_pfn, req_waiting_slot, host_req_pfn, host_req_slot));
      end else begin
        int seq;
        int slot;
        slot = int'(host_req_slot);
        req_waiting_pfn = host_req_pfn;
        req_waiting_slot = host_req_slot;
        if (req_order.size() == 0) begin
          fail($sformatf("fetch request for %h with no descriptor queued", host_req_pfn));
          seq = -1;
        end else begin
          seq = req_order.pop_front();
          if (host_req_pfn !== desc_pfn(seq))
            fail($sformatf("fetch request for %h, the queue head is %h", host_req_pfn, desc_pfn(seq)));
          if (buffers_held(slot, cycle - 1) >= 2)
            fail($sformatf("fetch request for slot %0d while two of its pages still hold both page buffers of the slice", slot));
          cover_dirty_entry(seq, slot);
          desc_presented[seq] = 1'b1;
          desc_p_cycle[seq] = cycle;
          desc_slot[seq] = slot;
          slot_order[slot].push_back(seq);
          presented_total++;
        end
        if (open_seq[slot] != -1)
          fail($sformatf("fetch request for slot %0d while its fetch of %h is open at beat %0d",
                         slot, desc_pfn(open_seq[slot]), open_beats[slot]));
        req_waiting_seq = seq;
      end
      if (host_req_ready === 1'b1) begin
        int slot;
        slot = int'(req_waiting_slot);
        req_waiting = 1'b0;
        last_progress = cycle;
        if (req_waiting_seq >= 0) begin
          desc_fetched[req_waiting_seq] = 1'b1;
          open_seq[slot] = req_waiting_seq;
          open_beats[slot] = 0;
          open_data_from[slot] = cycle + 1 + pick(rng_host, 0, data_latency_max);
        end
      end else begin
        req_waiting = 1'b1;
      end
    end else begin
      if (req_waiting) fail("host_req_valid fell before the request was taken");
      req_waiting = 1'b0;
    end
  endfunction

  function automatic void observe_data();
    int slot;
    if (data_kind == 0 || host_pgd_ready[host_pgd_slot] !== 1'b1) return;
    slot = int'(host_pgd_slot);
    last_progress = cycle;
    if (data_kind == 2) begin
      stray_total++;
      stray_budget--;
    end else if (open_seq[slot] == data_seq) begin
      int seq;
      seq = data_seq;
      beats_total++;
      open_beats[slot]++;
      if (open_beats[slot] == PAGE_LINES) begin
        desc_filled[seq] = 1'b1;
        desc_fill_cycle[seq] = cycle;
        open_seq[slot] = -1;
        slot_closed[slot] = cycle;
        if (desc_last_fault[seq] != 0) last_error_total++;
      end
    end
    data_kind = 0;
  endfunction

  function automatic void observe_ready_of_idle_slots();
    if (main_active_cycles < 12) return;
    for (int s = 0; s < SLOTS; s++) begin
      if (open_seq[s] != -1 || cycle - slot_closed[s] < 4) continue;
      if (req_waiting && int'(req_waiting_slot) == s) continue;
      if (host_req_valid === 1'b1 && int'(host_req_slot) == s) continue;
      if (host_pgd_ready[s] !== 1'b1) fail($sformatf("host_pgd_ready[%0d] is low with no fetch open on the slot", s));
    end
  endfunction

  function automatic void observe_return();
    if (host_ret_valid === 1'b1) begin
      if (ret_waiting) begin
        if (host_ret_data !== ret_waiting_data)
          fail($sformatf("host_ret_data changed from %016h to %016h before it was taken", ret_waiting_data, host_ret_data));
      end else begin
        ret_waiting_data = host_ret_data;
        ret_waiting_seq = find_descriptor(host_ret_data, "host_ret");
        if (ret_waiting_seq >= 0) end_descriptor(ret_waiting_seq, 1'b0, "host_ret");
      end
      if (host_ret_ready === 1'b1) begin
        ret_waiting = 1'b0;
        last_progress = cycle;
        if (ret_waiting_seq >= 0 && !desc_lost[ret_waiting_seq]) finish_descriptor(ret_waiting_seq);
      end else begin
        ret_waiting = 1'b1;
      end
    end else begin
      if (ret_waiting) fail("host_ret_valid fell before the descriptor was taken");
      ret_waiting = 1'b0;
    end
  endfunction

  function automatic void take_header(logic [127:0] beat);
    frame_open = 1'b1;
    frame_length = int'(beat[76:64]);
    frame_stored = beat[77];
    frame_beat = 0;
    frame_beats = (frame_length + 15) / 16;
    frame_crc = crc_beat(32'hFFFF_FFFF, beat);
    frame_checked = 1'b0;
    if (beat[127:78] !== '0) fail($sformatf("header beat bits 127:78 are %h, not 0", beat[127:78]));
    if (link_bytes !== 4'd0) fail($sformatf("header beat has link_bytes %0d", link_bytes));
    if (link_last !== 1'b0) fail("header beat has link_last");
    if (frame_length < 1 || frame_length > PAGE_BYTES) fail($sformatf("header gives payload length %0d", frame_length));
    if (frame_stored !== (frame_length == PAGE_BYTES))
      fail($sformatf("header gives length %0d with stored flag %0d", frame_length, frame_stored));
    if (frame_seq >= 0) begin
      int page;
      page = desc_page[frame_seq];
      frame_checked = 1'b1;
      if (frame_length != page_length(page) || frame_stored != page_stored(page)) begin
        fail($sformatf("frame of %016h has length %0d stored %0d, expected %0d stored %0d", desc_value[frame_seq],
                       frame_length, frame_stored, page_length(page), page_stored(page)));
        frame_checked = 1'b0;
      end
    end
  endfunction

  function automatic void take_payload(logic [127:0] beat);
    int valid_bytes;
    logic [127:0] masked;
    bit last_beat;
    last_beat = frame_beat == frame_beats - 1;
    valid_bytes = last_beat && frame_length % 16 != 0 ? frame_length % 16 : 16;
    masked = beat;
    for (int k = valid_bytes; k < 16; k++) masked[8 * k +: 8] = 8'h00;
    if (link_bytes !== (last_beat ? 4'(frame_length % 16) : 4'd0))
      fail($sformatf("payload beat %0d of %0d has link_bytes %0d", frame_beat, frame_beats, link_bytes));
    frame_crc = crc_beat(frame_crc, masked);
    for (int k = 0; k < valid_bytes; k++) frame_bytes[16 * frame_beat + k] = masked[8 * k +: 8];
    if (frame_checked) begin
      logic [127:0] expected;
      expected = payload_mem[page_first_line(desc_page[frame_seq]) + frame_beat];
      if (masked !== expected) begin
        fail($sformatf("frame of %016h payload beat %0d is %032h, expected %032h", desc_value[frame_seq],
                       frame_beat, masked, expected));
        frame_checked = 1'b0;
      end
    end
    frame_beat++;
  endfunction

  function automatic void take_crc(logic [127:0] beat);
    logic [31:0] crc;
    crc = ~frame_crc;
    frame_open = 1'b0;
    frames_done++;
    if (link_bytes !== 4'd4) fail($sformatf("CRC beat has link_bytes %0d", link_bytes));
    if (beat[127:32] !== '0) fail($sformatf("CRC beat bits 127:32 are %h, not 0", beat[127:32]));
    if (beat[31:0] !== crc) fail($sformatf("frame CRC is %08h, the beats give %08h", beat[31:0], crc));
    if (frame_seq >= 0) begin
      string problem;
      if (frame_length >= 1 && frame_length <= PAGE_BYTES) begin
        problem = decode_check(desc_page[frame_seq], frame_length, frame_stored);
        if (problem != "") fail($sformatf("frame of %016h does not give its page: %s", desc_value[frame_seq], problem));
      end
      if (!desc_lost[frame_seq]) finish_descriptor(frame_seq);
    end
  endfunction

  function automatic void observe_link();
    if (link_valid === 1'b1) begin
      if (link_waiting) begin
        if (link_data !== link_waiting_data || link_last !== link_waiting_last || link_bytes !== link_waiting_bytes)
          fail("link beat changed before it was taken");
      end else begin
        link_waiting_data = link_data;
        link_waiting_last = link_last;
        link_waiting_bytes = link_bytes;
        if (!frame_open) begin
          link_anchor = cycle;
          link_beat_index = 0;
        end
        if (!frame_open) begin
          frame_seq = find_descriptor(link_data[63:0], "link header");
          if (frame_seq >= 0) end_descriptor(frame_seq, 1'b1, "link");
        end
      end
      if (link_ready !== 1'b1 && cycle >= link_open_from) begin
        if (frame_open && frame_beat >= frame_beats) link_cover_crc[frame_stored] = 1'b1;
        else if (link_beat_index < LINK_BEATS) link_cover[link_beat_index] = 1'b1;
      end
      if (link_ready === 1'b1) begin
        link_waiting = 1'b0;
        last_progress = cycle;
        link_beat_index++;
        if (!frame_open) begin
          take_header(link_data);
        end else if (frame_beat < frame_beats) begin
          if (link_last !== 1'b0) begin
            fail($sformatf("link_last on payload beat %0d of %0d", frame_beat, frame_beats));
            frame_open = 1'b0;
          end else begin
            take_payload(link_data);
          end
        end else begin
          if (link_last !== 1'b1) fail("the beat after the payload has no link_last");
          take_crc(link_data);
        end
      end else begin
        link_waiting = 1'b1;
      end
    end else begin
      if (link_waiting) fail("link_valid fell before the beat was taken");
      link_waiting = 1'b0;
    end
  endfunction

  // next-cycle drive
  function automatic void drive_descriptor(longint next);
    if (dsc_showing) return;
    if (dsc_queue.size() == 0) begin
      host_dsc_valid <= 1'b0;
      return;
    end
    if (desc_start[dsc_queue[0]] > next || !chance(rng_host, dsc_valid_pct)) begin
      host_dsc_valid <= 1'b0;
      return;
    end
    dsc_showing = 1'b1;
    dsc_showing_seq = dsc_queue[0];
    host_dsc_valid <= 1'b1;
    host_dsc_data <= desc_value[dsc_queue[0]];
  endfunction

  function automatic void drive_request_ready();
    host_req_ready <= chance(rng_host, req_ready_pct);
  endfunction

  function automatic void drive_data(longint next, output bit snoop, output logic [55:0] snoop_value);
    int choices [$];
    int ready_choices [$];
    int slot;
    int seq;
    int beat;
    logic last;
    bit waiting;
    snoop = 1'b0;
    snoop_value = '0;
    waiting = data_kind == 1;
    data_kind = 0;
    host_pgd_valid <= 1'b0;
    if (stray_budget > 0 && open_work == 0 && dsc_queue.size() == 0 && !req_waiting && host_req_valid !== 1'b1) begin
      if (chance(rng_host, 50)) begin
        slot = pick(rng_host, 0, SLOTS - 1);
        data_kind = 2;
        host_pgd_valid <= 1'b1;
        host_pgd_slot <= 2'(slot);
        host_pgd_data <= {draw(rng_host), draw(rng_host), draw(rng_host), draw(rng_host)};
        host_pgd_last <= chance(rng_host, 50);
      end
      return;
    end
    if (waiting && !data_held[host_pgd_slot] && !chance(rng_host, data_switch_pct)) begin
      slot = int'(host_pgd_slot);
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (open_seq[s] == -1 || open_data_from[s] > next || open_beats[s] >= PAGE_LINES || data_held[s]) continue;
        choices.push_back(s);
        if (host_pgd_ready[s] === 1'b1) ready_choices.push_back(s);
      end
      if (choices.size() == 0 || chance(rng_host, data_gap_pct)) return;
      if (ready_choices.size() > 0) slot = ready_choices[pick(rng_host, 0, ready_choices.size() - 1)];
      else slot = choices[pick(rng_host, 0, choices.size() - 1)];
    end
    seq = open_seq[slot];
    beat = open_beats[slot];
    last = beat == PAGE_LINES - 1;
    if (desc_last_fault[seq] == 1 && beat == 100) last = 1'b1;
    if (desc_last_fault[seq] == 2 && beat == PAGE_LINES - 1) last = 1'b0;
    data_kind = 1;
    data_seq = seq;
    host_pgd_valid <= 1'b1;
    host_pgd_slot <= 2'(slot);
    host_pgd_data <= page_mem[int'(desc_pfn(seq)[7:0]) * PAGE_LINES + beat];
    host_pgd_last <= last;
    if (desc_snoop_beat[seq] == beat) begin
      snoop = 1'b1;
      snoop_value = {desc_snoop_gen[seq], desc_pfn(seq)};
    end
  endfunction

  function automatic void drive_snoop(longint next, bit hooked, logic [55:0] hooked_value);
    logic [55:0] value;
    bit valid;
    valid = 1'b0;
    value = '0;
    if (snoop_plan.exists(next)) begin
      valid = 1'b1;
      value = snoop_plan[next];
      snoop_plan.delete(next);
    end else if (hooked) begin
      valid = 1'b1;
      value = hooked_value;
    end else if (snoop_pct > 0 && chance(rng_snoop, snoop_pct)) begin
      valid = 1'b1;
      while (snoop_base < desc_count - 1 && (desc_finished[snoop_base] || desc_lost[snoop_base])) snoop_base++;
      if (desc_count > 0 && chance(rng_snoop, 80)) begin
        int seq;
        seq = pick(rng_snoop, snoop_base, snoop_base + 16 < desc_count - 1 ? snoop_base + 16 : desc_count - 1);
        value = {desc_gen(seq), desc_pfn(seq)};
        if (chance(rng_snoop, snoop_dirty_pct)) value[55:40] = value[55:40] ^ 16'(pick(rng_snoop, 1, 65535));
      end else begin
        value = {16'(draw(rng_snoop)), STRANGER_MARK, 32'(draw(rng_snoop))};
      end
    end
    host_snp_valid <= valid;
    host_snp_pfn <= value[39:0];
    host_snp_gen <= value[55:40];
  endfunction

  function automatic void drive_return_ready(longint next);
    if (next < ret_open_from) begin
      host_ret_ready <= 1'b0;
    end else if (ret_stall_left > 0) begin
      ret_stall_left--;
      host_ret_ready <= 1'b0;
    end else if (ret_stall_permille > 0 && pick(rng_link, 0, 999) < ret_stall_permille) begin
      ret_stall_left = pick(rng_link, 1, ret_stall_max);
      host_ret_ready <= 1'b0;
    end else begin
      host_ret_ready <= chance(rng_link, ret_ready_pct);
    end
  endfunction

  // With a period set, link_ready is withdrawn once a period, counted from the frame's first presented beat, at
  // a phase that moves on with every frame.
  function automatic void drive_link_ready(longint next);
    if (next < link_open_from) begin
      link_ready <= 1'b0;
    end else if (link_sparse > 0 && frame_open && (frame_stored ? frame_beat < 16 : link_sparse_compressed)) begin
      link_ready <= next % link_sparse == 0;
    end else if (link_period > 0) begin
      link_ready <= (next - link_anchor) % link_period != longint'((link_phase + frames_done) % link_period);
    end else if (link_stall_left > 0) begin
      link_stall_left--;
      link_ready <= 1'b0;
    end else if (link_stall_permille > 0 && pick(rng_link, 0, 999) < link_stall_permille) begin
      link_stall_left = pick(rng_link, 1, link_stall_max);
      link_ready <= 1'b0;
    end else begin
      link_ready <= chance(rng_link, link_ready_pct);
    end
  endfunction

  function automatic void drive_idle();
    host_dsc_valid <= 1'b0;
    host_req_ready <= 1'b0;
    host_pgd_valid <= 1'b0;
    host_snp_valid <= 1'b0;
    host_ret_ready <= 1'b0;
    link_ready <= 1'b0;
  endfunction

  function automatic void check_main_outputs_low();
    if (host_dsc_ready !== 1'b0 || host_req_valid !== 1'b0 || host_pgd_ready !== 4'b0000 || host_ret_valid !== 1'b0
        || link_valid !== 1'b0)
      fail($sformatf("main reset held %0d cycles, yet dsc_ready %b req_valid %b pgd_ready %b ret_valid %b link_valid %b",
                     main_reset_cycles, host_dsc_ready, host_req_valid, host_pgd_ready, host_ret_valid, link_valid));
  endfunction

  // The bench samples every port at the clock edge and drives with nonblocking assignments.
  always @(posedge clk) begin
    bit snoop;
    logic [55:0] snoop_value;
    if (rst_n !== 1'b1) begin
      if (main_reset_cycles == 0) reset_models();
      main_reset_cycles++;
      main_active_cycles = 0;
      if (main_reset_cycles > 3) check_main_outputs_low();
      drive_idle();
      last_progress = cycle;
    end else begin
      main_reset_cycles = 0;
      main_active_cycles++;
      if (main_active_cycles > 8 && $isunknown({host_dsc_ready, host_req_valid, host_pgd_ready, host_ret_valid, link_valid}))
        fail($sformatf("unknown handshake output: dsc_ready %b req_valid %b pgd_ready %b ret_valid %b link_valid %b",
                       host_dsc_ready, host_req_valid, host_pgd_ready, host_ret_valid, link_valid));
      if (main_active_cycles == 4 && (host_dsc_ready !== 1'b1 || host_req_valid !== 1'b0 || host_pgd_ready !== 4'b1111
          || host_ret_valid !== 1'b0 || link_valid !== 1'b0))
        fail($sformatf("first cycle after the main reset, yet dsc_ready %b req_valid %b pgd_ready %b ret_valid %b link_valid %b",
                       host_dsc_ready, host_req_valid, host_pgd_ready, host_ret_valid, link_valid));
      observe_snoop();
      observe_descriptor();
      observe_queue();
      observe_request();
      observe_data();
      observe_ready_of_idle_slots();
      observe_return();
      observe_link();
      drive_descriptor(cycle + 1);
      drive_request_ready();
      drive_data(cycle + 1, snoop, snoop_value);
      drive_snoop(cycle + 1, snoop, snoop_value);
      drive_return_ready(cycle + 1);
      drive_link_ready(cycle + 1);
      if (cycle - last_progress > PROGRESS_LIMIT)
        fail_now($sformatf("no transfer on any port for %0d cycles", PROGRESS_LIMIT));
    end
    cycle++;
  end

  // register ring
  logic [7:0] ring_flits [6];
  int ring_flit_count = 0;
  logic [47:0] ring_packets [$];
  int ring_reset_epoch = 0;
  int ring_reset_cycles = 0;
  longint ring_active_cycles = 0;
  bit ring_outstanding = 1'b0;
  bit ring_busy = 1'b0;
  bit test_ring_traffic = 1'b0;
  bit ring_traffic_running = 1'b0;

  logic [7:0] ring_transmit [$];

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      if (ring_reset_cycles == 0) begin
        ring_reset_epoch++;
        ring_flit_count = 0;
        ring_outstanding = 1'b0;
        ring_packets.delete();
        ring_transmit.delete();
      end
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
      ring_reset_cycles++;
      ring_active_cycles = 0;
      if (ring_reset_cycles > 3 && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b with the ring reset held %0d cycles", ring_out_valid, ring_reset_cycles));
    end else begin
      ring_reset_cycles = 0;
      ring_active_cycles++;
      if (ring_transmit.size() > 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_transmit.pop_front();
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 8'h00;
      end
      if (ring_out_valid === 1'b1) begin
        ring_flits[ring_flit_count] = ring_out_data;
        ring_flit_count++;
        if (ring_flit_count == 6) begin
          ring_flit_count = 0;
          if (!ring_outstanding) fail($sformatf("packet %h at ring_out with no request on the ring",
                                                {ring_flits[5], ring_flits[4], ring_flits[3], ring_flits[2], ring_flits[1], ring_flits[0]}));
          else ring_packets.push_back({ring_flits[5], ring_flits[4], ring_flits[3], ring_flits[2], ring_flits[1], ring_flits[0]});
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      end else if (ring_flit_count != 0) begin
        fail($sformatf("packet at ring_out stops after %0d flits", ring_flit_count));
        ring_flit_count = 0;
      end
    end
  end

  // One access: status -1 means the ring reset took the request or its response.
  task automatic ring_access(input int hop, input bit write, input int address, input logic [31:0] data,
                             output int status, output logic [47:0] packet);
    logic [7:0] flits [6];
    int epoch;
    int waited;
    flits[0] = {1'b0, 7'(hop)};
    flits[1] = {write, 7'(address)};
    flits[2] = write ? data[7:0] : 8'h00;
    flits[3] = write ? data[15:8] : 8'h00;
    flits[4] = write ? data[23:16] : 8'h00;
    flits[5] = write ? data[31:24] : 8'h00;
    status = -1;
    packet = '0;
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1'b1;
    while (ring_rst_n !== 1'b1 || ring_active_cycles < 8) @(posedge ring_clk);
    epoch = ring_reset_epoch;
    ring_outstanding = 1'b1;
    for (int k = 0; k < 6; k++) ring_transmit.push_back(flits[k]);
    while (ring_transmit.size() > 0) begin
      @(posedge ring_clk);
      if (ring_reset_epoch != epoch) begin
        ring_busy = 1'b0;
        return;
      end
    end
    waited = 0;
    while (ring_packets.size() == 0) begin
      if (ring_reset_epoch != epoch) begin
        ring_busy = 1'b0;
        return;
      end
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("no response to the ring request %h within %0d ring cycles",
                       {flits[5], flits[4], flits[3], flits[2], flits[1], flits[0]}, RING_TIMEOUT));
        ring_outstanding = 1'b0;
        ring_busy = 1'b0;
        return;
      end
      @(posedge ring_clk);
      waited++;
    end
    packet = ring_packets.pop_front();
    ring_outstanding = 1'b0;
    ring_busy = 1'b0;
    last_progress = cycle;
    if (hop >= NODES) begin
      status = 0;
      if (packet !== {flits[5], flits[4], flits[3], flits[2], flits[1], 1'b0, 7'(hop - NODES)})
        fail($sformatf("request with hop count %0d leaves the ring as %h", hop, packet));
      return;
    end
    if (packet[7] !== 1'b1) begin
      fail($sformatf("response %h to the request for node %0d is not marked as a response", packet, hop));
      return;
    end
    status = int'(packet[6:0]);
    if (packet[15:8] !== flits[1])
      fail($sformatf("response %h from node %0d does not echo flit 1 %02h", packet, hop, flits[1]));
  endtask

  function automatic logic [31:0] node_id(int hop);
    return hop == TOP_NODE ? {16'h5043, 8'h02, 8'(MATCH_LANES)} : {16'h5043, 8'h01, 8'(MATCH_LANES)};
  endfunction

  function automatic int slot_node(int slot);
    return slot < 2 ? slot : slot + 1;
  endfunction

  // An access whose status and, where given, data are checked.
  task automatic ring_expect(input int hop, input bit write, input int address, input logic [31:0] data,
                             input int expected_status, input bit check_value, input logic [31:0] expected_value,
                             output logic [31:0] value);
    int status;
    logic [47:0] packet;
    ring_access(hop, write, address, data, status, packet);
    value = packet[47:16];
    if (status == -1) begin
      fail($sformatf("ring access to node %0d address %02h lost with no ring reset", hop, address));
      return;
    end
    if (status != expected_status) begin
      fail($sformatf("ring %s of node %0d address %02h gives status %0d, expected %0d", write ? "write" : "read",
                     hop, address, status, expected_status));
      return;
    end
    if (status == 0 && write && value !== data)
      fail($sformatf("ring write of node %0d address %02h echoes %08h, written %08h", hop, address, value, data));
    if (status == 0 && !write && check_value && value !== expected_value)
      fail($sformatf("ring read of node %0d address %02h gives %08h, expected %08h", hop, address, value, expected_value));
  endtask

  task automatic ring_read(input int hop, input int address, input logic [31:0] expected);
    logic [31:0] value;
    ring_expect(hop, 1'b0, address, '0, 0, 1'b1, expected, value);
  endtask

  task automatic ring_write(input int hop, input int address, input logic [31:0] data);
    logic [31:0] value;
    ring_expect(hop, 1'b1, address, data, 0, 1'b0, '0, value);
  endtask

  // test helpers, run on the falling edge
  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic int send(int page, longint start);
    int seq;
    seq = make_descriptor(page, '0, '0, 1'b0);
    desc_start[seq] = start;
    dsc_queue.push_back(seq);
    return seq;
  endfunction

  function automatic int send_given(int page, logic [39:0] pfn, logic [15:0] generation, longint start);
    int seq;
    seq = make_descriptor(page, pfn, generation, 1'b1);
    desc_start[seq] = start;
    dsc_queue.push_back(seq);
    return seq;
  endfunction

  function automatic bit engine_idle();
    return dsc_queue.size() == 0 && open_work == 0 && !frame_open && !ret_waiting && !link_waiting;
  endfunction

  task automatic wait_drain(input int limit, input string what);
    int waited;
    waited = 0;
    while (!engine_idle()) begin
      if (waited > limit) fail_now($sformatf("%s: %0d descriptors still queued, %0d pages open after %0d cycles",
                                             what, dsc_queue.size(), open_work, limit));
      step();
      waited++;
    end
  endtask

  task automatic wait_ended(input int seq, input int limit, input string what);
    int waited;
    waited = 0;
    while (!desc_ended[seq]) begin
      if (waited > limit) fail_now($sformatf("%s: page %016h has not ended after %0d cycles", what, desc_value[seq], limit));
      step();
      waited++;
    end
  endtask

  task automatic wait_filled(input int seq, input int limit, input string what);
    int waited;
    waited = 0;
    while (!desc_filled[seq]) begin
      if (waited > limit) fail_now($sformatf("%s: page %016h is not fetched after %0d cycles", what, desc_value[seq], limit));
      step();
      waited++;
    end
  endtask

  function automatic real min_reset_ns();
    return 80.0 * period_ns > 16.0 * RING_PERIOD_NS ? 80.0 * period_ns : 16.0 * RING_PERIOD_NS;
  endfunction

  // A reset pin falls a quarter period after a clk edge and stays low for the minimum length.
  task automatic pulse_reset(input bit main, input bit ring, input real length);
    @(posedge clk);
    #(period_ns * 0.25);
    if (main) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(length);
    if (main) rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  task automatic settle_after_reset();
    step(12);
    while (ring_active_cycles < 12) @(posedge ring_clk);
    step(2);
  endtask

  task automatic full_rate();
    dsc_valid_pct = 100;
    req_ready_pct = 100;
    data_latency_max = 0;
    data_gap_pct = 0;
    data_switch_pct = 0;
    ret_ready_pct = 100;
    ret_stall_permille = 0;
    link_ready_pct = 100;
    link_stall_permille = 0;
    link_open_from = 0;
    ret_open_from = 0;
    snoop_pct = 0;
    snoop_dirty_pct = 0;
  endtask

  task automatic random_rate();
    dsc_valid_pct = 60;
    req_ready_pct = 60;
    data_latency_max = 40;
    data_gap_pct = 20;
    data_switch_pct = 30;
    ret_ready_pct = 60;
    link_ready_pct = 70;
    snoop_pct = 2;
    snoop_dirty_pct = 10;
  endtask

  // scratch registers as last written, with a second candidate after a lost write
  logic [31:0] scratch_value [NODES];
  logic [31:0] scratch_other [NODES];
  bit scratch_either [NODES];

  initial begin
    for (int node = 0; node < NODES; node++) begin
      scratch_value[node] = '0;
      scratch_other[node] = '0;
      scratch_either[node] = 1'b0;
    end
  end

  function automatic void scratch_reset();
    for (int node = 0; node < NODES; node++) begin
      scratch_value[node] = '0;
      scratch_either[node] = 1'b0;
    end
  endfunction

  function automatic void scratch_check(int node, logic [31:0] value, string context_text = "");
    if (value === scratch_value[node] || (scratch_either[node] && value === scratch_other[node])) begin
      scratch_value[node] = value;
      scratch_either[node] = 1'b0;
    end else begin
      fail($sformatf("scratch of node %0d reads %08h, expected %08h%s%s", node, value, scratch_value[node],
                     scratch_either[node] ? $sformatf(" or %08h", scratch_other[node]) : "", context_text));
    end
  endfunction

  task automatic check_scratch_all();
    int status;
    logic [47:0] packet;
    for (int node = 0; node < NODES; node++) begin
      ring_access(node, 1'b0, 4, '0, status, packet);
      if (status != 0) fail($sformatf("scratch read of node %0d gives status %0d", node, status));
      else scratch_check(node, packet[47:16]);
    end
  endtask

  // A returned stored page is still leaving its slice for 256 cycles after its descriptor is shown.
  task automatic check_counters();
    step(300);
    for (int slot = 0; slot < SLOTS; slot++) begin
      ring_read(slot_node(slot), 1, 32'(slice_pages[slot]));
      ring_read(slot_node(slot), 2, 32'(slice_stored[slot]));
      ring_read(slot_node(slot), 3, 32'(slice_token_bytes[slot]));
    end
    ring_read(TOP_NODE, 1, 32'(frames_total));
    ring_read(TOP_NODE, 2, 32'(dropped_total));
    ring_read(TOP_NODE, 3, 32'(stray_total));
    ring_read(TOP_NODE, 5, 32'(last_error_total));
  endtask

  task automatic check_ids();
    for (int node = 0; node < NODES; node++) ring_read(node, 0, node_id(node));
  endtask

  // window of the run's page ends for a throughput figure
  function automatic longint rate_of(int first, int last);
    longint span;
    longint bytes;
    if (end_cycle_log.size() <= last) begin
      fail($sformatf("only %0d pages ended, the figure needs %0d", end_cycle_log.size(), last + 1));
      return 0;
    end
    span = end_cycle_log[last] - end_cycle_log[first];
    bytes = (end_beats_log[last] - end_beats_log[first]) * 16;
    if (span <= 0) return 0;
    return bytes * 1000 / span;
  endfunction

  // runs
  task automatic run_workload();
    longint mbps;
    logic [31:0] value;
    full_rate();
    snoop_pct = 10;
    snoop_dirty_pct = 0;
    for (int k = 0; k < 48; k++) void'(send(k % page_count, 0));
    wait_drain(60000, "workload");
    mbps = rate_of(7, 39);
    $display("FIGURE engine_mbps %0d", mbps);
    if (mbps > 0) $display("FIGURE page_cycles %0d", longint'(SLOTS) * PAGE_BYTES * 1000 / mbps);
    $display("FIGURE match_lanes %0d", MATCH_LANES);
    ring_expect(TOP_NODE, 1'b0, 0, '0, 0, 1'b1, node_id(TOP_NODE), value);
    check_ids();
    check_counters();
  endtask

  task automatic run_stored();
    longint mbps;
    full_rate();
    for (int k = 0; k < 24; k++) void'(send(k % page_count, 0));
    wait_drain(40000, "stored");
    mbps = rate_of(5, 19);
    $display("FIGURE stored_mbps %0d", mbps);
    check_counters();
  endtask

  // Pages of one kind go four at a time, spaced so that neither the host port nor the link is shared.
  task automatic run_r1();
    int kinds [4];
    kinds = '{2, 0, 3, 6};
    full_rate();
    foreach (kinds[k]) begin
      int seqs [$];
      longint total;
      for (int page = 0; page < page_count; page++)
        if (page_kind(page) == kinds[k]) seqs.push_back(send(page, cycle + 2 + 300 * seqs.size()));
      if (seqs.size() == 0) fail_now($sformatf("r1 cases have no %s page", kind_name(kinds[k])));
      wait_drain(20000, "r1");
      total = 0;
      foreach (seqs[j]) begin
        longint latency;
        latency = desc_h_cycle[seqs[j]] - desc_fill_cycle[seqs[j]];
        total += latency;
        if (latency > COMPRESS_CYCLES + PAGE_OVERHEAD_LIMIT)
          fail($sformatf("%s page %016h leaves %0d cycles after its last beat, above %0d", kind_name(kinds[k]),
                         desc_value[seqs[j]], latency, COMPRESS_CYCLES + PAGE_OVERHEAD_LIMIT));
      end
      $display("FIGURE %s_page_cycles %0d", kind_name(kinds[k]), total / seqs.size());
    end
    check_counters();
  endtask

  // A reset pulse during which the host queues new descriptors, so that one is shown from the first cycle after it.
  task automatic main_reset_with_waiting_descriptors(input int count);
    int status;
    logic [47:0] packet;
    int first;
    longint released;
    fork
      pulse_reset(1'b1, 1'b0, min_reset_ns());
      begin
        step(20);
        ring_access(TOP_NODE, 1'b0, 0, '0, status, packet);
        if (status != 1) fail($sformatf("ring access during a main reset gives status %0d, expected 1", status));
        dsc_valid_pct = 100;
        first = send(0, 0);
        for (int k = 1; k < count; k++) void'(send(k % page_count, 0));
      end
    join
    released = cycle;
    scratch_reset();
    step(2);
    if (!desc_accepted[first] && !(dsc_showing && dsc_showing_seq == first))
      fail("no descriptor shown in the first cycle after the main reset");
    wait_filled(first, 20000, "reset");
    if (desc_accept_cycle[first] - released > 40)
      fail($sformatf("the first descriptor after the main reset was taken %0d cycles after it", desc_accept_cycle[first] - released));
    dsc_valid_pct = 60;
  endtask

  task automatic run_reset();
    random_rate();
    data_latency_max = 4;
    snoop_pct = 1;
    for (int node = 0; node < NODES; node++) begin
      scratch_value[node] = 32'hA500_0000 | 32'(node);
      ring_write(node, 4, scratch_value[node]);
    end

    // reset in mid-fill
    for (int k = 0; k < 12; k++) void'(send(k % page_count, 0));
    while (beats_total < 700) step();
    begin
      bit mid_fill;
      mid_fill = 1'b0;
      while (!mid_fill) begin
        for (int s = 0; s < SLOTS; s++) if (open_seq[s] != -1 && open_beats[s] > 20 && open_beats[s] < 230) mid_fill = 1'b1;
        if (!mid_fill) step();
      end
    end
    for (int s = 0; s < SLOTS; s++)
      if (open_seq[s] != -1) $display("main reset with slot %0d at page beat %0d", s, open_beats[s]);
    main_reset_with_waiting_descriptors(8);
    while (frames_total + dropped_total < 3) step();
    check_scratch_all();

    // reset in mid-frame, with the frame held after a payload beat
    forever begin
      while (!(frame_open && frame_beat >= 1 && frame_beat < frame_beats)) begin
        if (engine_idle()) for (int k = 0; k < 4; k++) void'(send(k % page_count, 0));
        step();
      end
      link_open_from = cycle + 1000000;
      step(3);
      if (frame_open) break;
      link_open_from = 0;
    end
    $display("main reset with a link frame at beat %0d of %0d", frame_beat + 1, frame_beats + 2);
    main_reset_with_waiting_descriptors(8);
    link_open_from = 0;
    wait_drain(60000, "reset");
    check_scratch_all();
    check_counters();
  endtask

  int ring_lost = 0;

  task automatic ring_traffic();
    ring_traffic_running = 1'b1;
    while (test_ring_traffic) begin
      int node;
      int choice;
      int status;
      logic [47:0] packet;
      logic [31:0] data;
      node = pick(rng_ring, 0, NODES - 1);
      choice = pick(rng_ring, 0, 2);
      data = draw(rng_ring);
      if (choice == 0) begin
        ring_access(node, 1'b0, 0, '0, status, packet);
        if (status == -1) ring_lost++;
        if (status == 0 && packet[47:16] !== node_id(node)) fail($sformatf("id of node %0d reads %08h", node, packet[47:16]));
        else if (status > 0) fail($sformatf("id read of node %0d gives status %0d", node, status));
      end else if (choice == 1) begin
        ring_access(node, 1'b0, 4, '0, status, packet);
        if (status == -1) ring_lost++;
        if (status == 0) scratch_check(node, packet[47:16]);
        else if (status > 0) fail($sformatf("scratch read of node %0d gives status %0d", node, status));
      end else begin
        ring_access(node, 1'b1, 4, data, status, packet);
        if (status == 0) begin
          if (packet[47:16] !== data) fail($sformatf("scratch write of node %0d echoes %08h", node, packet[47:16]));
          scratch_value[node] = data;
          scratch_either[node] = 1'b0;
        end else if (status == -1) begin
          ring_lost++;
          if (!scratch_either[node]) scratch_other[node] = scratch_value[node];
          scratch_value[node] = data;
          scratch_either[node] = 1'b1;
        end else begin
          fail($sformatf("scratch write of node %0d gives status %0d", node, status));
        end
      end
    end
    ring_traffic_running = 1'b0;
  endtask

  task automatic run_ring_reset();
    int status;
    logic [47:0] packet;
    random_rate();
    snoop_pct = 1;
    snoop_dirty_pct = 10;
    for (int k = 0; k < 10; k++) void'(send(k % page_count, 0));
    test_ring_traffic = 1'b1;
    fork
      ring_traffic();
    join_none
    for (int round = 0; round < 2; round++) begin
      step(600 + pick(rng_test, 0, 400));
      while (!ring_outstanding) step();
      step(pick(rng_test, 0, 60));
      pulse_reset(1'b0, 1'b1, min_reset_ns());
    end
    step(400);
    test_ring_traffic = 1'b0;
    while (ring_traffic_running) step();
    $display("%0d ring accesses lost in ring resets", ring_lost);
    if (ring_lost == 0) fail("no ring reset met an access under way");
    wait_drain(60000, "ring reset");
    check_ids();
    check_scratch_all();
    check_counters();

    // accesses while the main domain is in reset
    fork
      pulse_reset(1'b1, 1'b0, 2.0 * NODES * 60.0 * RING_PERIOD_NS);
      begin
        step(20);
        for (int node = 0; node < NODES; node++) begin
          ring_access(node, node % 2 == 1, node % 2 == 1 ? 4 : 0, 32'h1234_5678, status, packet);
          if (status != 1) fail($sformatf("access to node %0d during a main reset gives status %0d, expected 1", node, status));
        end
      end
    join
    scratch_reset();
    settle_after_reset();
    check_ids();
    check_scratch_all();
    check_counters();
  endtask

  int sweep_outcomes [3][4];

  // One access raced against a reset that starts offset clk cycles after the access is started.
  task automatic sweep_point(input bit main, input bit ring, input int offset, input bit write, input int node);
    int status;
    logic [47:0] packet;
    logic [31:0] data;
    logic [31:0] earlier;
    int sweep_status;
    string context_text;
    data = draw(rng_ring);
    earlier = scratch_value[node];
    fork
      begin
        if (offset < 0) step(-offset);
        ring_access(node, write, 4, data, status, packet);
      end
      begin
        if (offset > 0) step(offset);
        pulse_reset(main, ring, min_reset_ns());
      end
    join
    settle_after_reset();
    sweep_status = status;
    sweep_outcomes[main && ring ? 2 : main ? 0 : 1][status + 1]++;
    if (status == -1 && !ring)
      fail($sformatf("access to node %0d lost in a main reset alone (offset %0d)", node, offset));
    if (status == 2 || status > 2)
      fail($sformatf("access to node %0d raced with a reset gives status %0d (offset %0d)", node, status, offset));
    if (status == 1 && !main)
      fail($sformatf("access to node %0d raced with a ring reset gives status 1 (offset %0d)", node, offset));
    if (status == 0 && write && packet[47:16] !== data)
      fail($sformatf("write of node %0d raced with a reset echoes %08h (offset %0d)", node, packet[47:16], offset));

    // what the scratch register may hold now
    if (main) begin
      scratch_reset();
      if (write && status == 0) begin
        scratch_other[node] = data;
        scratch_either[node] = 1'b1;
      end
      if (!write && status == 0 && packet[47:16] !== earlier && packet[47:16] !== 32'h0)
        fail($sformatf("scratch read of node %0d raced with a main reset gives %08h (offset %0d)", node, packet[47:16], offset));
    end else begin
      if (write && status == 0) begin
        scratch_value[node] = data;
        scratch_either[node] = 1'b0;
      end else if (write) begin
        scratch_other[node] = earlier;
        scratch_value[node] = data;
        scratch_either[node] = 1'b1;
      end else if (status == 0 && packet[47:16] !== earlier) begin
        fail($sformatf("scratch read of node %0d raced with a ring reset gives %08h, expected %08h (offset %0d)",
                       node, packet[47:16], earlier, offset));
      end
    end
    context_text = $sformatf(" after a %s reset %0d cycles after a scratch %s began, which gave status %0d",
                             main && ring ? "main and ring" : main ? "main" : "ring", offset, write ? "write" : "read", sweep_status);
    ring_access(node, 1'b0, 4, '0, status, packet);
    if (status != 0) fail($sformatf("node %0d gives status %0d%s", node, status, context_text));
    else scratch_check(node, packet[47:16], context_text);
  endtask

  task automatic run_min_reset();
    int status;
    logic [47:0] packet;
    longint begun;
    int span;
    int stride;
    foreach (sweep_outcomes[kind, outcome]) sweep_outcomes[kind][outcome] = 0;
    check_ids();
    check_scratch_all();
    full_rate();
    for (int k = 0; k < 2; k++) void'(send(k % page_count, 0));
    wait_drain(20000, "min reset");

    // length of one undisturbed access in clk cycles
    step();
    begun = cycle;
    ring_access(TOP_NODE, 1'b0, 0, '0, status, packet);
    span = int'(cycle - begun);
    if (status != 0) fail($sformatf("calibration access gives status %0d", status));
    stride = 13;
    $display("ring access of %0d cycles, reset start swept in steps of %0d cycles", span, stride);

    for (int kind = 0; kind < 3; kind++) begin
      bit main;
      bit ring;
      main = kind != 1;
      ring = kind != 0;
      for (int offset = -(span / 2 + 90); offset <= span + 10; offset += offset < -10 ? 27 : main && ring ? 2 * stride - 1 : stride) begin
        int node;
        node = pick(rng_ring, 0, NODES - 1);
        if (main && offset % 2 == 0) begin
          ring_write(node, 4, scratch_value[node] ^ 32'h5A5A_0001);
          scratch_value[node] ^= 32'h5A5A_0001;
        end
        sweep_point(main, ring, offset, chance(rng_ring, 50), node);
      end
    end

    for (int kind = 0; kind < 3; kind++)
      $display("%s reset sweep: %0d done, %0d in reset, %0d lost", kind == 0 ? "main" : kind == 1 ? "ring" : "both",
               sweep_outcomes[kind][1], sweep_outcomes[kind][2], sweep_outcomes[kind][0]);
    if (sweep_outcomes[0][1] == 0 || sweep_outcomes[0][2] == 0) fail("the main reset sweep did not reach both outcomes");
    if (sweep_outcomes[1][1] == 0 || sweep_outcomes[1][0] == 0) fail("the ring reset sweep did not reach both outcomes");
    check_ids();
    check_scratch_all();
    full_rate();
    for (int k = 0; k < 2; k++) void'(send((k + 4) % page_count, 0));
    wait_drain(20000, "min reset");
    check_counters();
  endtask

  task automatic run_stalls();
    random_rate();
    snoop_pct = 1;
    snoop_dirty_pct = 4;
    link_ready_pct = 90;
    link_stall_permille = 2;
    link_stall_max = 3000;
    ret_ready_pct = 90;
    ret_stall_permille = 3;
    ret_stall_max = 2500;
    dirty_cover = 1'b1;
    for (int k = 0; k < 32; k++) void'(send(k % page_count, 0));
    wait_drain(200000, "stalls");
    dirty_cover = 1'b0;
    if (dropped_total < 4) fail($sformatf("only %0d pages were returned, too few for the run", dropped_total));
    check_dirty_cover();
    check_counters();
  endtask

  // Each entry of each in-flight table must have held a page that a snoop made dirty.
  function automatic void check_dirty_cover();
    for (int s = 0; s < SLOTS; s++)
      for (int e = 0; e < 4; e++) begin
        int seq;
        seq = dirty_target[s][e];
        if (seq < 0) fail($sformatf("no page in entry %0d of slice %0d was made dirty", e, s));
        else if (!desc_ended[seq] || desc_on_link[seq])
          fail($sformatf("page %016h, dirty in entry %0d of slice %0d, was not returned", desc_value[seq], e, s));
      end
  endfunction

  // snoop window edges
  task automatic run_snoop();
    int latency;
    int gap;
    int seq;
    int page_zero;
    int offsets_p [4];
    int offsets_h [4];
    page_zero = 0;
    for (int page = 0; page < page_count; page++) if (page_kind(page) == 2) page_zero = page;
    full_rate();

    // dispatch side: the calibrated time from acceptance to P places each snoop
    seq = send(page_zero, cycle + 4);
    wait_ended(seq, 5000, "snoop calibration");
    if (desc_accept_cycle[seq] != desc_start[seq]) fail_now("calibration descriptor was not taken when shown");
    latency = int'(desc_p_cycle[seq] - desc_accept_cycle[seq]);
    $display("acceptance to fetch request: %0d cycles", latency);
    offsets_p = '{-3, -2, -1, 0};
    foreach (offsets_p[k]) begin
      longint shown;
      step(500);
      shown = cycle + 10;
      seq = send(k % page_count, shown);
      snoop_plan[shown + latency + offsets_p[k]] = {desc_gen(seq) ^ 16'h0101, desc_pfn(seq)};
    end

    // fill and fill completion
    seq = send(1 % page_count, cycle + 500);
    desc_snoop_beat[seq] = 100;
    desc_snoop_gen[seq] = desc_gen(seq) ^ 16'h8000;
    seq = send(2 % page_count, cycle + 520);
    desc_snoop_beat[seq] = PAGE_LINES - 1;
    desc_snoop_gen[seq] = desc_gen(seq) ^ 16'h0001;
    seq = send(3 % page_count, cycle + 540);
    desc_snoop_beat[seq] = 50;
    desc_snoop_gen[seq] = desc_gen(seq);
    wait_drain(20000, "snoop dispatch side");

    // one page frame number in two entries, and two snoops for one page
    begin
      int first;
      int second;
      logic [39:0] pfn;
      pfn = {PFN_MARK, 24'hFFFF00, 8'(page_zero)};
      first = send_given(page_zero, pfn, 16'h1111, cycle + 4);
      second = send_given(page_zero, pfn, 16'h2222, cycle + 4);
      desc_snoop_beat[second] = 128;
      desc_snoop_gen[second] = 16'h1111;
      seq = send(0, cycle + 8);
      desc_snoop_beat[seq] = 30;
      desc_snoop_gen[seq] = desc_gen(seq);
      snoop_plan[cycle + 900] = {desc_gen(seq) ^ 16'h0040, desc_pfn(seq)};
      wait_drain(20000, "snoop shared page");
      if (!desc_on_link[first] || desc_on_link[second])
        fail("a snoop with the generation of one of two entries of a page must mark only the other");
    end

    // decision side: the link is held with one frame in front, then opened at a planned cycle
    offsets_h = '{0, -3, -2, 0};
    gap = 0;
    foreach (offsets_h[k]) begin
      int a;
      int b;
      int front;
      int back;
      longint open_at;
      link_open_from = cycle + 1000000;
      a = send(page_zero, cycle + 4);
      b = send(page_zero, cycle + 4);
      wait_filled(a, 5000, "snoop decision side");
      wait_filled(b, 5000, "snoop decision side");
      while (!desc_ended[a] && !desc_ended[b]) step();
      while (cycle < desc_fill_cycle[a] + 1300 || cycle < desc_fill_cycle[b] + 1300) step();
      front = desc_ended[a] ? a : b;
      back = front == a ? b : a;
      if (desc_ended[back]) fail_now("both frames came out while the link was held");
      open_at = cycle + 8;
      link_open_from = open_at;
      if (k > 0) snoop_plan[open_at + gap + offsets_h[k]] = {desc_gen(back) ^ 16'h0300, desc_pfn(back)};
      wait_ended(back, 5000, "snoop decision side");
      if (k == 0) begin
        gap = int'(desc_h_cycle[back] - open_at);
        $display("link opened to the next header: %0d cycles", gap);
      end
      wait_drain(5000, "snoop decision side");
    end
    link_open_from = 0;

    // the four edges must have been reached
    if (cover_p[COVER_SPAN - 2] == 0) fail("no snoop landed at P-2");
    if (cover_p[COVER_SPAN - 1] == 0) fail("no snoop landed at P-1");
    if (cover_h[COVER_SPAN - 3] == 0) fail("no snoop landed at H-3");
    if (cover_h[COVER_SPAN - 2] == 0) fail("no snoop landed at H-2");
    $display("snoops at P-2 %0d, P-1 %0d, H-3 %0d, H-2 %0d", cover_p[COVER_SPAN - 2], cover_p[COVER_SPAN - 1],
             cover_h[COVER_SPAN - 3], cover_h[COVER_SPAN - 2]);
    check_counters();
  endtask

  // The queue fills behind a held link, drains far enough to take the rest, and a main reset then drops what is left.
  task automatic run_queue_full();
    longint queued;
    int waited;
    int total;
    full_rate();
    total = QUEUE_DEPTH + 24;
    link_open_from = cycle + 1000000;
    for (int k = 0; k < total; k++) void'(send(k % page_count, 0));
    waited = 0;
    while (dsc_ready_low_run < 1000) begin
      if (waited > 40000) fail_now($sformatf("host_dsc_ready never stayed low; %0d descriptors taken", accepted_total));
      step();
      waited++;
    end
    queued = accepted_total - presented_total;
    $display("queue full with %0d taken, %0d fetched", accepted_total, presented_total);
    if (queued != QUEUE_DEPTH) fail($sformatf("host_dsc_ready stays low with %0d descriptors queued, not %0d", queued, QUEUE_DEPTH));
    link_open_from = 0;
    waited = 0;
    while (accepted_total < total || frames_total < 24) begin
      if (waited > 40000) fail_now($sformatf("queue took %0d of %0d descriptors, %0d frames", accepted_total, total, frames_total));
      step();
      waited++;
    end
    pulse_reset(1'b1, 1'b0, min_reset_ns());
    scratch_reset();
    settle_after_reset();
    for (int k = 0; k < 4; k++) void'(send(k % page_count, 0));
    wait_drain(20000, "queue full");
    check_counters();
  endtask

  // Rounds of four let each slice take the same kind of page twice in a row.
  task automatic run_sequence();
    int rounds [4];
    rounds = '{0, 0, 3, 1};
    full_rate();
    foreach (rounds[r]) begin
      for (int k = 0; k < SLOTS; k++) void'(send(rounds[r] % page_count, 0));
      if (r < 3) wait_drain(20000, "sequence");
    end
    wait_drain(40000, "sequence");
    for (int k = 0; k < 8; k++) void'(send((k / 2) % page_count, 0));
    wait_drain(40000, "sequence");
    check_counters();
  endtask

  // link_ready withdrawn at every beat of a frame, and restart markers behind beats that wait because the staging
  // SRAM is full
  task automatic run_link();
    int compressed [$];
    int stored [$];
    $display("sequence: pages done by cycle %0d", cycle);
    for (int page = 0; page < page_count; page++)
      if (page_stored(page)) stored.push_back(page);
      else compressed.push_back(page);
    if (stored.size() < 2 || compressed.size() < SLOTS) fail_now("link cases need two stored and four compressed pages");

    // one withdrawn cycle in every four, then in every three
    foreach (link_cover[k]) link_cover[k] = 1'b0;
    link_cover_crc = '{1'b0, 1'b0};
    for (int round = 0; round < 2; round++) begin
      link_period = 4 - round;
      link_phase = round;
      for (int k = 0; k < 3 * SLOTS; k++)
        void'(send(k % SLOTS < 2 ? stored[(k / SLOTS + k) % stored.size()] : compressed[(k + round) % compressed.size()], 0));
      wait_drain(40000, "link");
    end
    link_period = 0;
    $display("link: every beat withdrawn by cycle %0d", cycle);
    foreach (link_cover[k]) if (!link_cover[k]) fail($sformatf("link_ready was never withdrawn while beat %0d of a frame waited", k));
    if (!link_cover_crc[0] || !link_cover_crc[1])
      fail($sformatf("link_ready was withdrawn on the CRC beat of a compressed frame %0d and of a stored frame %0d",
                     link_cover_crc[0], link_cover_crc[1]));

    // Each slice gets a compressed page and then a stored one while the link is shut, so that the stored page's token
    // beats fill the staging SRAM behind the first frame. The link then takes one beat in eight at the start of
    // every stored frame, so once the permission rises the slice's replayed beats, which come every cycle, fill the
    // staging skid buffer to its five places. In the first round it takes compressed frames at that rate too, which
    // keeps the SRAM full until the restart marker arrives behind a token beat that waits for a place.
    link_sparse = 8;
    for (int round = 0; round < 2; round++) begin
      link_open_from = cycle + 1600 + 700 * round;
      link_sparse_compressed = round == 0;
      for (int k = 0; k < SLOTS; k++) void'(send(compressed[(k + round) % compressed.size()], 0));
      for (int k = 0; k < SLOTS; k++) void'(send(stored[(k + round) % stored.size()], 0));
      wait_drain(40000, "link");
    end
    link_open_from = 0;
    link_sparse = 0;
    link_sparse_compressed = 1'b0;
    check_counters();
  endtask

  task automatic run_ring();
    logic [31:0] value;
    int slice_read_only [4];
    int top_read_only [5];
    int unknown [2];
    int seq;
    slice_read_only = '{0, 1, 2, 3};
    top_read_only = '{0, 1, 2, 3, 5};
    unknown = '{7, 127};
    check_ids();
    check_scratch_all();
    for (int node = 0; node < NODES; node++) begin
      scratch_value[node] = 32'hC0DE_0000 | 32'(node * 17) | 32'(draw(rng_ring) & 32'hFF00_0000);
      ring_write(node, 4, scratch_value[node]);
    end
    check_scratch_all();
    for (int node = 0; node < NODES; node++) begin
      if (node == TOP_NODE) foreach (top_read_only[k]) ring_expect(node, 1'b1, top_read_only[k], 32'hFFFF_FFFF, 2, 1'b0, '0, value);
      else foreach (slice_read_only[k]) ring_expect(node, 1'b1, slice_read_only[k], 32'hFFFF_FFFF, 2, 1'b0, '0, value);
      foreach (unknown[k]) begin
        ring_expect(node, 1'b0, unknown[k], '0, 2, 1'b0, '0, value);
        ring_expect(node, 1'b1, unknown[k], 32'h0F0F_0F0F, 2, 1'b0, '0, value);
      end
      ring_expect(node, 1'b0, node == TOP_NODE ? 5 + 1 : 5, '0, 2, 1'b0, '0, value);
    end
    check_ids();
    check_scratch_all();
    check_counters();
    ring_expect(NODES, 1'b0, 3, '0, 0, 1'b0, '0, value);
    ring_expect(NODES + 2, 1'b1, 4, 32'hDEAD_BEEF, 0, 1'b0, '0, value);
    ring_expect(127, 1'b0, 0, '0, 0, 1'b0, '0, value);

    // counters with stray beats, faulty last flags and returned pages
    random_rate();
    snoop_pct = 1;
    snoop_dirty_pct = 10;
    stray_budget = 5;
    while (stray_budget > 0) step();
    for (int k = 0; k < 8; k++) begin
      seq = send(k % page_count, 0);
      if (k == 2) desc_last_fault[seq] = 1;
      if (k == 5) desc_last_fault[seq] = 2;
      if (k == 6) begin
        desc_snoop_beat[seq] = 200;
        desc_snoop_gen[seq] = desc_gen(seq) ^ 16'h0008;
      end
    end
    step(1000);
    scratch_value[TOP_NODE] = 32'h7777_1234;
    ring_write(TOP_NODE, 4, scratch_value[TOP_NODE]);
    wait_drain(60000, "ring");
    stray_budget = 3;
    while (stray_budget > 0) step();
    check_counters();
    check_scratch_all();
    if (frames_total == 0 || dropped_total == 0 || stray_total == 0 || last_error_total == 0)
      fail($sformatf("a top counter is still 0 before the last reset: frames %0d dropped %0d stray %0d last errors %0d",
                     frames_total, dropped_total, stray_total, last_error_total));

    // every register right after a main reset
    pulse_reset(1'b1, 1'b0, min_reset_ns());
    scratch_reset();
    settle_after_reset();
    check_ids();
    check_scratch_all();
    check_counters();
  endtask

  // Late-match pages are stored while matches close just after the limit, and each is followed in its slice by a
  // compressed page. Then two slots at a time get no page data, so that the other two slices fill both page buffers
  // while descriptors wait, first with case pages and then with pages made here.
  task automatic run_edges();
    int late [$];
    int plain [$];
    int plan [$];
    int tail [2];
    int fill [2];
    int collide [2];
    int masks [$];
    for (int page = 0; page < page_count; page++)
      if (page_kind(page) == 7) late.push_back(page);
      else if (!page_stored(page)) plain.push_back(page);
    if (late.size() < SLOTS || plain.size() < SLOTS) fail_now("edges cases need four late-match and four compressed pages");
    full_rate();

    // stored pages, each followed by a compressed page
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < SLOTS; k++) void'(send(late[(k + round) % late.size()], 0));
      for (int k = 0; k < SLOTS; k++) void'(send(plain[(k + round) % plain.size()], 0));
      wait_drain(20000, "edges");
    end
    for (int s = 0; s < SLOTS; s++)
      if (stored_then_compressed[s] == 0) fail($sformatf("slice %0d never compressed a page right after a late-match page", s));

    // page data held back on alternate slots
    for (int phase = 0; phase < 2; phase++) begin
      for (int s = 0; s < SLOTS; s++) data_held[s] = s % 2 == phase;
      for (int k = 0; k < 8; k++) void'(send(plain[k % plain.size()], 0));
      step(1400);
      foreach (data_held[s]) data_held[s] = 1'b0;
      wait_drain(20000, "edges");
    end

    // A tail page is stored only by the tokens of its last group, when the next page of its slice is already full.
    // A fill page then compresses behind the stored frame, and its first tokens fill the output FIFO to within a few
    // bytes with a token still waiting. These plans, like the collision plans below, were tuned with the reference
    // model for four lanes; with other lanes the pages are still checked but may miss these corners.
    plan = '{PART_ZEROS, 240, 0, 0, PART_RANDOM, PAGE_BYTES, 0, 0};
    tail[0] = make_page(1, plan);
    plan = '{PART_ZEROS, 244, 0, 0, PART_RANDOM, PAGE_BYTES, 0, 0};
    tail[1] = make_page(2, plan);
    plan = '{PART_RANDOM, 35, 0, 0, PART_COPY, 6, 30, 0, PART_RANDOM, 15, 0, 0, PART_COPY, 4, 40, 0, PART_RANDOM, 2, 0, 0,
             PART_COPY, 5, 21, 0};
    fill[0] = make_page(7, plan);
    plan = '{PART_RANDOM, 34, 0, 0, PART_COPY, 8, 17, 0, PART_RANDOM, 15, 0, 0, PART_COPY, 4, 36, 0, PART_RANDOM, 2, 0, 0,
             PART_COPY, 4, 12, 0};
    fill[1] = make_page(7, plan);
    for (int phase = 0; phase < 2; phase++) begin
      for (int s = 0; s < SLOTS; s++) data_held[s] = s % 2 == phase;
      for (int k = 0; k < SLOTS; k++) void'(send(tail[k % 2], 0));
      for (int k = 0; k < SLOTS; k++) void'(send(fill[k % 2], 0));
      step(1400);
      foreach (data_held[s]) data_held[s] = 1'b0;
      wait_drain(20000, "edges");
    end

    // hash collisions, each page on every slice
    masks = '{32'h0000_2001, 32'h001B_3C00, 32'h3770_0000};
    foreach (masks[k]) if (hash_of(masks[k]) != 0) fail_now($sformatf("mask %08h changes the hash", masks[k]));
    plan.delete();
    plan_collisions(plan, 20, 7, PAGE_BYTES / 20 + 1, masks);
    collide[0] = make_page(3, plan);
    masks = '{32'h3770_0000};
    plan.delete();
    plan_collisions(plan, 27, 5, PAGE_BYTES / 27 + 1, masks);
    collide[1] = make_page(3, plan);
    for (int k = 0; k < 2 * SLOTS; k++) void'(send(collide[k / SLOTS], 0));
    wait_drain(20000, "edges");
    check_counters();
  endtask

  // slice runs: the standalone slice at its own pins
  localparam int SOLO_SKID = 4;
  localparam int SOLO_OFFSETS = 64;
  localparam int SOLO_AROUND = 6;

  bit solo_checking = 1'b0;
  longint solo_cycle = 0;

  // fill sender, which keeps the permission in its own input register
  int solo_fill_queue [$];
  int solo_fill_count = 0;
  int solo_fill_word = 0;
  int solo_fill_gap_pct = 0;
  bit solo_fill_seen = 1'b0;
  bit solo_ready_1 = 1'b0;
  bit solo_ready_2 = 1'b0;
  bit solo_valid_1 = 1'b0;
  bit solo_valid_2 = 1'b0;
  int solo_fall_left = 0;
  int solo_fall_words = 0;
  int solo_fall_parity = 0;
  int solo_skid_full [2];
  longint solo_words_total = 0;

  // frame receiver
  int solo_expect [$];
  int solo_frame_count = 0;
  int solo_beat = 0;
  int solo_early_beats = 0;
  bit solo_marker_seen = 1'b0;
  bit solo_frm_ready_1 = 1'b0;
  bit solo_frm_ready_2 = 1'b0;
  longint solo_anchor = 0;
  longint solo_frame_start = -1;
  longint solo_marker_cycle = -1;
  int solo_period = 0;
  int solo_phase = 0;
  int solo_width = 0;
  int solo_hold = 0;
  bit solo_ready_log [$];
  bit solo_cover_frame [SOLO_OFFSETS];
  bit solo_cover_marker [2 * SOLO_AROUND + 1];
  int solo_stored_frames [2];
  int solo_frames_done = 0;
  int solo_markers = 0;
  longint solo_marker_last = -1;

  function automatic void solo_fail(string message);
    fail($sformatf("slice: %s", message));
  endfunction

  // sender side of the fill port, and the fill skid buffer as the pins show it
  function automatic void solo_fill_side();
    if (solo_fill_valid && !solo_ready_2)
      solo_fail($sformatf("fill word presented with fill_ready low two cycles before (word %0d)", solo_fill_word));
    if (solo_fill_valid) solo_words_total++;

    // Permission fell: the word two cycles back went into the skid buffer, and at most the next two follow it.
    if (solo_ready_1 && !solo_fill_ready) begin
      solo_fall_left = 9;
      solo_fall_words = int'(solo_valid_2) + int'(solo_valid_1) + int'(solo_fill_valid);
      solo_fall_parity = solo_fill_count % 2;
    end else if (solo_fall_left > 0) begin
      if (solo_fill_ready) solo_fall_left = 0;
      else begin
        if (solo_fill_valid) solo_fall_words++;
        if (solo_fall_words > SOLO_SKID) solo_fail($sformatf("%0d fill words arrived after the permission fell", solo_fall_words));
        solo_fall_left--;
        if (solo_fall_left == 0 && solo_fall_words == SOLO_SKID) solo_skid_full[solo_fall_parity]++;
      end
    end
    solo_valid_2 = solo_valid_1;
    solo_valid_1 = solo_fill_valid;
    solo_ready_2 = solo_ready_1;
    solo_ready_1 = solo_fill_ready;

    // next word
    if (solo_fill_queue.size() > 0 && solo_fill_seen && !chance(rng_host, solo_fill_gap_pct)) begin
      int page;
      page = solo_fill_queue[0];
      solo_fill_valid <= 1'b1;
      solo_fill_data <= page_mem[page * PAGE_LINES + solo_fill_word / 2][64 * (solo_fill_word % 2) +: 64];
      if (solo_fill_word == 0) solo_expect.push_back(page);
      solo_fill_word++;
      if (solo_fill_word == 2 * PAGE_LINES) begin
        solo_fill_word = 0;
        solo_fill_count++;
        void'(solo_fill_queue.pop_front());
      end
    end else begin
      solo_fill_valid <= 1'b0;
    end
    solo_fill_seen = solo_fill_ready;
  endfunction

  function automatic void solo_frame_done();
    void'(solo_expect.pop_front());
    solo_frame_count++;
    solo_frames_done++;
    solo_beat = 0;
    solo_early_beats = 0;
    solo_marker_seen = 1'b0;
    solo_frame_start = -1;
  endfunction

  function automatic void solo_frame_side();
    int page;
    logic [127:0] expected;
    if (!solo_frm_valid) begin
      if (solo_frm_last || solo_frm_restart || solo_frm_stored) solo_fail("frame flags high without frm_valid");
      return;
    end
    if (!solo_frm_ready_2) solo_fail("frame beat presented with frm_ready low two cycles before");
    if (solo_expect.size() == 0) begin
      solo_fail($sformatf("frame beat %032h with no page filled", solo_frm_data));
      return;
    end
    page = solo_expect[0];
    if (solo_frame_start < 0) begin
      solo_frame_start = solo_cycle;
      solo_anchor = solo_cycle;
    end
    if (solo_frm_restart) begin
      if (!page_stored(page)) solo_fail($sformatf("restart marker in the frame of compressed page %0d", page));
      if (solo_marker_seen) solo_fail($sformatf("second restart marker in the frame of page %0d", page));
      if (solo_frm_last || solo_frm_stored) solo_fail("restart marker with frm_last or frm_stored");
      solo_marker_seen = 1'b1;
      solo_marker_cycle = solo_cycle;
      solo_marker_last = solo_cycle;
      solo_markers++;
      solo_anchor = solo_cycle;
      solo_beat = 0;
      return;
    end
    if (page_stored(page) && !solo_marker_seen) begin
      // token beats of a page that will be stored, discarded behind the marker
      if (solo_frm_stored || solo_frm_last)
        solo_fail($sformatf("beat %0d of page %0d before its restart marker has stored %b last %b", solo_early_beats, page,
                            solo_frm_stored, solo_frm_last));
      solo_early_beats++;
      if (solo_early_beats > PAGE_LINES) solo_fail($sformatf("page %0d sent %0d token beats before its restart marker", page, solo_early_beats));
      return;
    end
    if (page_stored(page)) begin
      expected = page_mem[page * PAGE_LINES + solo_beat];
      if (solo_frm_data !== expected || solo_frm_stored !== 1'b1 || solo_frm_last !== (solo_beat == PAGE_LINES - 1))
        solo_fail($sformatf("stored page %0d beat %0d is %032h stored %b last %b, expected %032h", page, solo_beat,
                            solo_frm_data, solo_frm_stored, solo_frm_last, expected));
      solo_beat++;
      if (solo_beat == PAGE_LINES) begin
        solo_stored_frames[solo_frame_count % 2]++;
        solo_frame_done();
      end
    end else begin
      int valid_bytes;
      bit last_beat;
      logic [127:0] masked;
      last_beat = solo_beat == page_payload_lines(page) - 1;
      valid_bytes = last_beat && page_length(page) % 16 != 0 ? page_length(page) % 16 : 16;
      masked = solo_frm_data;
      for (int k = valid_bytes; k < 16; k++) masked[8 * k +: 8] = 8'h00;
      expected = payload_mem[page_first_line(page) + solo_beat];
      if (masked !== expected || solo_frm_stored !== 1'b0 || solo_frm_last !== last_beat
          || (last_beat && solo_frm_bytes !== 4'(page_length(page) % 16)))
        solo_fail($sformatf("page %0d beat %0d of %0d is %032h stored %b last %b bytes %0d, expected %032h", page, solo_beat,
                            page_payload_lines(page), masked, solo_frm_stored, solo_frm_last, solo_frm_bytes, expected));
      solo_beat++;
      if (last_beat) solo_frame_done();
    end
  endfunction

  // Frame permission: withdrawn for width cycles of every period, counted from the frame's first beat and again
  // from its restart marker, with the phase moved on every frame. After the n-th marker it is withdrawn for two
  // cycles from 1 + 2 * (n % 3) + n / 3 % 2 cycles on.
  function automatic void solo_frame_permission();
    bit ready;
    longint offset;
    longint start;
    ready = 1'b1;
    start = 1 + 2 * ((solo_markers - 1) % 3) + (solo_markers - 1) / 3 % 2;
    if (solo_hold > 0) begin
      solo_hold--;
      ready = 1'b0;
    end else if (solo_period > 0 && solo_marker_last >= 0 && solo_cycle + 1 - solo_marker_last >= start
                 && solo_cycle + 1 - solo_marker_last < start + 2) begin
      ready = 1'b0;
    end else if (solo_period > 0) begin
      offset = (solo_cycle + 1 - solo_anchor) % solo_period;
      if (offset >= (solo_phase + solo_frame_count) % solo_period
          && offset < (solo_phase + solo_frame_count) % solo_period + solo_width + solo_frame_count % 3)
        ready = 1'b0;
    end
    solo_frm_ready <= ready;
    solo_ready_log.push_back(ready);
    if (solo_ready_log.size() > 2 * SOLO_AROUND + 2) void'(solo_ready_log.pop_front());
  endfunction

  // withdrawn permission, by offset from a frame's first beat and from a restart marker
  function automatic void solo_cover();
    if (solo_frame_start >= 0 && solo_cycle - solo_frame_start < SOLO_OFFSETS && !solo_frm_ready)
      solo_cover_frame[solo_cycle - solo_frame_start] = 1'b1;
    if (solo_marker_cycle >= 0 && solo_cycle - solo_marker_cycle == SOLO_AROUND) begin
      for (int k = 0; k <= 2 * SOLO_AROUND; k++)
        if (solo_ready_log.size() > k && !solo_ready_log[solo_ready_log.size() - 1 - k])
          solo_cover_marker[2 * SOLO_AROUND - k] = 1'b1;
      solo_marker_cycle = -1;
    end
  endfunction

  always @(posedge clk) begin
    if (solo_clock_on && solo_checking) begin
      if ($isunknown({solo_fill_ready, solo_frm_valid}))
        solo_fail($sformatf("unknown handshake output: fill_ready %b frm_valid %b", solo_fill_ready, solo_frm_valid));
      if (solo_fill_valid || solo_frm_valid) last_progress = cycle;
      solo_frame_side();
      solo_cover();
      solo_fill_side();
      solo_frame_permission();
      solo_frm_ready_2 = solo_frm_ready_1;
      solo_frm_ready_1 = solo_frm_ready;
      solo_cycle++;
    end
  end

  task automatic solo_wait(input int limit, input string what);
    int waited;
    waited = 0;
    while (solo_fill_queue.size() > 0 || solo_expect.size() > 0) begin
      if (waited > limit) fail_now($sformatf("slice %s: %0d pages to fill and %0d frames open after %0d cycles", what,
                                             solo_fill_queue.size(), solo_expect.size(), limit));
      step();
      waited++;
    end
  endtask

  // The slice's own resets are synchronous. Its clock runs for a few cycles before the first reset, which is a
  // pulse of two cycles ahead of the full one, so the slice's assertions must stay off until a whole reset.
  task automatic solo_start();
    solo_rst_n = 1'b1;
    solo_ring_rst_n = 1'b0;
    step(1);
    solo_clock_on = 1'b1;
    step(3);
    solo_rst_n = 1'b0;
    step(2);
    solo_rst_n = 1'b1;
    step(3);
    solo_rst_n = 1'b0;
    step(int'(min_reset_ns() / period_ns) + 4);
    solo_rst_n = 1'b1;
    solo_ring_rst_n = 1'b1;
    step(4);
    solo_checking = 1'b1;
  endtask

  task automatic run_slice();
    int order [$];
    foreach (solo_skid_full[k]) begin
      solo_skid_full[k] = 0;
      solo_stored_frames[k] = 0;
    end
    foreach (solo_cover_frame[k]) solo_cover_frame[k] = 1'b0;
    foreach (solo_cover_marker[k]) solo_cover_marker[k] = 1'b0;
    step(1);
    engine_clock_on = 1'b0;
    solo_start();

    // pages back to back, so that each third page waits in the fill skid buffer
    for (int page = 0; page < 4; page++) solo_fill_queue.push_back(page);
    solo_wait(20000, "fill");
    for (int k = 0; k < 2; k++)
      if (solo_skid_full[k] == 0) fail($sformatf("slice: the fill skid buffer never held %0d words of a page for buffer %0d", SOLO_SKID, k));
    $display("slice fill: 4 pages, skid buffer full %0d and %0d times", solo_skid_full[0], solo_skid_full[1]);

    // frame permission withdrawn at every offset, stored pages on both buffers, a long stall in a stored frame
    order = '{1, 5, 0, 2, 1, 3, 4, 5, 6, 1};
    foreach (order[k]) if (!page_stored(order[k]) != !(k inside {0, 1, 4, 7, 9})) fail_now("slice cases: pages 1 and 5 must be stored, the others not");
    solo_period = 5;
    solo_phase = 0;
    solo_width = 1;
    solo_fill_gap_pct = 5;
    foreach (order[k]) solo_fill_queue.push_back(order[k]);
    solo_markers = 0;
    solo_marker_last = -1;
    while (solo_frames_done < 8) step();
    solo_hold = 300;
    solo_wait(40000, "stalls");
    solo_period = 0;
    solo_fill_gap_pct = 0;

    foreach (solo_cover_frame[k]) if (!solo_cover_frame[k]) fail($sformatf("slice: frm_ready never withdrawn %0d cycles into a frame", k));
    // A marker, like any beat, needs the permission at the pin two cycles before it, so that offset is left out.
    foreach (solo_cover_marker[k])
      if (!solo_cover_marker[k] && k != SOLO_AROUND - 2) fail($sformatf("slice: frm_ready never withdrawn %0d cycles from a restart marker", k - SOLO_AROUND));
    for (int k = 0; k < 2; k++)
      if (solo_stored_frames[k] == 0) fail($sformatf("slice: no stored frame from buffer %0d", k));
    $display("slice: %0d frames, %0d stored from buffer 0 and %0d from buffer 1, %0d fill words", solo_frames_done,
             solo_stored_frames[0], solo_stored_frames[1], solo_words_total);
    solo_checking = 1'b0;
    step(1);
    solo_clock_on = 1'b0;
    engine_clock_on = 1'b1;
  endtask

  // run sequence
  initial begin
    string set;
    int limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) period_ns = 1.0;
    seed_streams(seed);
    ring_phase_ns = 0.13 + 0.04 * (seed % 8);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    case (test_name)
      "workload": set = "workload";
      "stored": set = "stored";
      "r1": set = "r1";
      "edges": set = "edges";
      default: set = "mixed";
    endcase
    load_cases(set);
    if (test_name == "edges") load_made();

    case (test_name)
      "min_reset", "stalls", "queue_full": limit_us = 300;
      "reset", "snoop", "edges", "sequence": limit_us = 150;
      "ring": limit_us = 300;
      default: limit_us = 100;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail_now($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
      end
    join_none

    // both resets from the start, at the minimum length
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(min_reset_ns());
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    settle_after_reset();

    case (test_name)
      "workload": run_workload();
      "stored": run_stored();
      "r1": run_r1();
      "reset": run_reset();
      "min_reset": run_min_reset();
      "stalls": run_stalls();
      "snoop": run_snoop();
      "queue_full": run_queue_full();
      "sequence": begin
        run_sequence();
        run_link();
      end
      "ring": begin
        run_ring();
        run_ring_reset();
      end
      "edges": run_edges();
      "slice": run_slice();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase

    // every descriptor ended exactly once
    for (int seq = 0; seq < desc_count; seq++)
      if (desc_accepted[seq] && !desc_lost[seq] && !(desc_ended[seq] && desc_finished[seq]))
        fail($sformatf("page %016h never ended", desc_value[seq]));
    begin
      int on_link;
      int returned;
      on_link = 0;
      returned = 0;
      for (int seq = 0; seq < desc_count; seq++)
        if (desc_ended[seq] && !desc_lost[seq]) begin
          if (desc_on_link[seq]) on_link++;
          else returned++;
        end
      $display("%s: %0d descriptors, %0d frames, %0d returned, %0d lost in resets", test_name, desc_count,
               on_link, returned, lost_count());
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    else $display("BENCH PASS");
    $finish;
  end

  function automatic int lost_count();
    int count;
    count = 0;
    for (int seq = 0; seq < desc_count; seq++) if (desc_lost[seq]) count++;
    return count;
  endfunction

endmodule
