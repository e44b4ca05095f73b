// Replay: walks the requested tiles' lists through a block cache and emits their entries.
module mbr_replay
  import mbr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       test_mode,
  input  logic                                       drain,
  input  logic                                       enable,
  input  logic                                       clear,
  input  logic [ADDR_W-1:0]                          pool_base,
  output logic                                       busy,
  output logic                                       outstanding,
  output logic                                       error_event,

  // REQUESTS
  input  logic                                       req_valid,
  output logic                                       req_ready,
  input  logic [TILE_W-1:0]                          req_tile,

  // OUTPUT
  output logic                                       out_valid,
  input  logic                                       out_ready,
  output logic [TILE_W-1:0]                          out_tile,
  output logic [MESHLET_W-1:0]                       out_meshlet,
  output logic [MASK_W-1:0]                          out_mask,
  output logic                                       out_last,
  output logic                                       out_empty,

  // LANE STATE AND POINTER TABLE
  input  logic [(1<<(TILE_W-$clog2(LANES)))-1:0]     started [LANES],
  output logic                                       pt_req,
  output logic [TILE_W-1:0]                          pt_tile,
  input  logic                                       pt_gnt,
  input  record_t                                    pt_rdata,

  // AXI4 READ CHANNELS
  output logic                                       m_axi_arvalid,
  input  logic                                       m_axi_arready,
  output logic [ADDR_W-1:0]                          m_axi_araddr,
  output logic [3:0]                                 m_axi_arid,
  input  logic                                       m_axi_rvalid,
  output logic                                       m_axi_rready,
  input  logic [DATA_W-1:0]                          m_axi_rdata,
  input  logic [3:0]                                 m_axi_rid,
  input  logic [1:0]                                 m_axi_rresp,
  input  logic                                       m_axi_rlast
);

  localparam int LANE_W = $clog2(LANES);
  localparam int LOCAL_W = TILE_W - LANE_W;
  localparam int SLOTS = READ_SLOTS;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int LINES = 256;
  localparam int TAG_W = BLOCK_W - 8;
  localparam int ENTRY_SLOTS = 15;
  localparam int LINE_W = 32 * ENTRY_SLOTS;  // a block without its link slot
  localparam int HIGH_W = LINE_W - DATA_W;   // slots 8 to 14

  // The cached copy of the link slot keeps the block's entry count in its top
  // bits, so a hit decides at once whether the list goes on past the block.
  localparam int LINK_COUNT_LSB = 28;

  // Walker states, one-hot, so every state test is a single flop
  localparam int S_IDLE   = 0;
  localparam int S_PROBE  = 1;  // tag check before a read
  localparam int S_WANT   = 2;  // waits for the address register
  localparam int S_ISSUED = 3;  // in the address register
  localparam int S_FILL   = 4;  // read data owed
  localparam int S_DECIDE = 5;  // near the list end, count check

  localparam logic [5:0] W_IDLE   = 6'(1 << S_IDLE);
  localparam logic [5:0] W_PROBE  = 6'(1 << S_PROBE);
  localparam logic [5:0] W_WANT   = 6'(1 << S_WANT);
  localparam logic [5:0] W_ISSUED = 6'(1 << S_ISSUED);
  localparam logic [5:0] W_FILL   = 6'(1 << S_FILL);
  localparam logic [5:0] W_DECIDE = 6'(1 << S_DECIDE);

  // Fetcher states, one-hot
  localparam int FS_START   = 0;
  localparam int FS_LOOK    = 1;
  localparam int FS_RESULT  = 2;
  localparam int FS_WAIT    = 3;
  localparam int FS_DECIDE  = 4;
  localparam int FS_CHAIN   = 5;  // line read without a look-up, tag checked now
  localparam int FS_RESTORE = 6;  // back to a chained block that missed

  localparam logic [6:0] F_START   = 7'(1 << FS_START);
  localparam logic [6:0] F_LOOK    = 7'(1 << FS_LOOK);
  localparam logic [6:0] F_RESULT  = 7'(1 << FS_RESULT);
  localparam logic [6:0] F_WAIT    = 7'(1 << FS_WAIT);
  localparam logic [6:0] F_DECIDE  = 7'(1 << FS_DECIDE);
  localparam logic [6:0] F_CHAIN   = 7'(1 << FS_CHAIN);
  localparam logic [6:0] F_RESTORE = 7'(1 << FS_RESTORE);

  // REQUEST SLOTS
  logic [SLOTS-1:0]   slot_used;
  logic [SLOTS-1:0]   slot_issued;    // record read issued
  logic [SLOTS-1:0]   slot_recorded;
  logic [SLOTS-1:0]   slot_empty;     // no entry in the frame
  logic [SLOTS-1:0]   slot_fetched;
  logic [SLOTS-1:0]   slot_emitted;
  logic [TILE_W-1:0]  slot_tile [SLOTS];
  logic [BLOCK_W-1:0] slot_head [SLOTS];
  logic [COUNT_W-1:0] slot_count [SLOTS];
  logic [SLOT_W-1:0]  alloc_slot;
  logic [SLOT_W-1:0]  record_slot;
  logic               accept;

  logic               alloc_free_q;  // slot at alloc_slot is free

  assign req_ready = enable & ~drain & alloc_free_q;
  assign accept = req_valid & req_ready;

  // RECORD READS
  logic               record_read;
  logic               record_q;
  logic [SLOT_W-1:0]  record_slot_q;
  logic               started_q;
  logic               started_bit;
  logic               arrive_empty;
  logic [LANE_W-1:0]  record_lane;
  logic [LOCAL_W-1:0] record_local;

  // The tile of the next record read is kept in its own register, so the
  // started lookup and the table address start from flops.
  logic [TILE_W-1:0]  record_tile_q;
  logic [TILE_W-1:0]  started_tile_q;   // copy for the started lookup
  logic [SLOT_W-1:0]  record_slot_next;

  assign pt_req = slot_used[record_slot] & ~slot_issued[record_slot];
  assign pt_tile = record_tile_q;
  assign record_slot_next = record_read ? record_slot + 1'b1 : record_slot;

  always_ff @(posedge clk) begin
    if (accept & (alloc_slot == record_slot_next)) begin
      record_tile_q <= req_tile;
      started_tile_q <= req_tile;
    end else begin
      record_tile_q <= slot_tile[record_slot_next];
      started_tile_q <= slot_tile[record_slot_next];
    end
  end
  assign record_read = pt_req & pt_gnt;

  if (LANES == 4) begin : g_map4
    assign record_lane = {started_tile_q[5], started_tile_q[0]};
    assign record_local = {started_tile_q[9:6], started_tile_q[4:1]};
  end else begin : g_map2
    assign record_lane = started_tile_q[0];
    assign record_local = {started_tile_q[9:5], started_tile_q[4:1]};
  end

  // Every lane's vector is read at once and the lane picks last.
  always_comb begin
    started_bit = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      started_bit = started_bit | ((record_lane == LANE_W'(lane)) & started[lane][record_local]);
    end
  end
  assign arrive_empty = ~started_q | (pt_rdata.count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_q <= 1'b0;
    end else begin
      record_q <= record_read;
    end
    record_slot_q <= record_slot;
    started_q <= started_bit;
  end

  // READ DATA REGISTER
  // Read data is registered before use, and rready stays high, so a beat
  // always lands here and writes the cache in the next cycle.
  logic              r_raw;
  logic [SLOT_W-1:0] r_id;
  logic              r_last;
  logic              r_err;
  logic [DATA_W-1:0] r_data;
  logic              r_beat;
  logic [SLOT_W-1:0] r_slot;
  logic              r_own;        // valid beat with a walker's ID
  logic [SLOTS-1:0]  r_select;     // r_slot, decoded at the input
  logic [SLOTS-1:0]  r_mine;
  logic [5:0]        walker_state [SLOTS];

  assign m_axi_rready = 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_raw <= 1'b0;
      r_own <= 1'b0;
      error_event <= 1'b0;
    end else begin
      r_raw <= m_axi_rvalid;
      r_own <= m_axi_rvalid & (m_axi_rid[3:SLOT_W] == '0);
      error_event <= m_axi_rvalid & (m_axi_rresp != 2'b00);
    end
    r_id <= m_axi_rid[SLOT_W-1:0];
    r_last <= m_axi_rlast;
    r_err <= m_axi_rresp != 2'b00;
    r_data <= m_axi_rdata;
    for (int slot = 0; slot < SLOTS; slot++) begin
      r_select[slot] <= m_axi_rid[SLOT_W-1:0] == SLOT_W'(slot);
    end
  end

  assign r_slot = r_id;

  logic [BLOCK_W-1:0] r_block;
  logic [2:0]         r_carry;
  logic [3:0]         r_first_count;
  logic               r_spoiled;
  logic               r_beat_err;
  logic               r_long;
  logic               r_emitted;

  assign r_beat = |r_mine;

  // BEAT PARSE
  // Walks the entry chain of one beat to count its entries. The second beat
  // starts where the first left off and stops before the link slot.
  logic [3:0]         walker_first_count [SLOTS];
  logic [2:0]         walker_carry [SLOTS];
  logic [3:0]         beat_count;
  logic [2:0]         beat_carry;
  logic [3:0]         line_count;
  logic [BLOCK_W-1:0] r_link;

  always_comb begin
    logic [10:0] start;
    logic [7:0]  entry;
    start = '0;
    if (r_last) begin
      start[2:0] = r_carry;
    end else begin
      start[0] = 1'b1;
    end
    for (int slot = 0; slot < 8; slot++) begin
      logic [1:0] kind;
      logic       counted;
      kind = r_data[32*slot+30 +: 2];
      counted = (slot < 7) | ~r_last;
      entry[slot] = start[slot] & counted & (kind != KIND_PAD);
      if (start[slot] & counted & (kind == KIND_FULL)) begin
        start[slot+1] = 1'b1;
      end
      if (start[slot] & counted & kind[1]) begin
        start[slot+3] = 1'b1;
      end
    end
    beat_count = '0;
    for (int slot = 0; slot < 8; slot++) begin
      beat_count = beat_count + 4'(entry[slot]);
    end
    beat_carry = start[10:8];
  end

  assign line_count = r_first_count + beat_count;
  assign r_link = r_data[DATA_W-32 +: BLOCK_W];

  // TAGS
  logic [LINES-1:0]   tag_valid;
  logic [TAG_W-1:0]   tag_block [LINES];
  logic               fetch_tag_hit;
  logic               probe_tag_hit;
  logic [BLOCK_W-1:0] walker_block [SLOTS];
  logic [7:0]         r_line;
  logic               fill_ok;
  logic [SLOTS-1:0]   walker_spoiled;
  logic [SLOTS-1:0]   walker_beat_err;
  logic               fetch_issue;
  logic               chain_issue;
  logic               start_chain;    // a request's head read as it starts
  logic               nxt_token;
  logic               start_arriving;
  logic               start_ready;
  logic               start_empty;
  logic [BLOCK_W-1:0] start_head;
  logic [COUNT_W-1:0] start_count;
  logic               fetch_more;
  logic [7:0]         chain_line;
  logic               line_out;       // a line leaves the RAMs for the emitter
  logic [BLOCK_W-1:0] fetch_block;
  logic [15:0]        fetch_low;     // line index of the tag lookup, one-hot low half
  logic [15:0]        fetch_high;    // and high half
  logic [TAG_W:0]     fetch_entry;   // valid bit and tag of that line
  logic [SLOT_W-1:0]  probe_slot;
  logic [6:0]         fetch_state;
  logic               nxt_valid;
  logic               cur_valid;

  // Copies of the line and queue flags for the control decisions, so the
  // wide line and output multiplexers do not load the fetcher's paths
  logic               nxt_valid_ctl;
  logic               cur_valid_ctl;
  logic               second_valid_ctl;

  assign r_line = r_block[7:0];

  // The probe address is registered a cycle ahead, so the tag read mux is
  // addressed from flops through one select.
  logic               probe_valid_q;
  logic [SLOT_W-1:0]  probe_slot_q;
  logic [BLOCK_W-1:0] probe_block_q;

  // The fetcher owns the port in LOOK whenever it may look up, decided from
  // its own state alone. A fetcher whose next line is held behind a busy
  // current line cannot look up, so it leaves the port to the probes. The
  // check of a chained line leaves the port to the probes too, so a run of
  // chained lines does not hold back the walkers of the requests behind it.
  logic               tag_to_fetch;

  assign tag_to_fetch = fetch_state[FS_LOOK] & ~(nxt_valid_ctl & cur_valid_ctl);

  // The fetcher and the probes look up the tags separately and the owner of
  // the port picks its result afterwards, so each lookup is addressed
  // straight from flops. A line that a beat writes in this cycle counts as a
  // miss. The fetcher reads the RAMs only in cycles without a beat and
  // checks the tag in that cycle or the next, before any later beat lands,
  // so only the probe needs that test.

  // The fetcher's index is kept decoded in flops, so its read of the tags is
  // an AND-OR with no decoder in front. The check of a chained line ends
  // late in its cycle and needs that time.
  function automatic logic [31:0] line_select(input logic [7:0] line);
    return {16'(1) << line[7:4], 16'(1) << line[3:0]};
  endfunction

  always_comb begin
    fetch_entry = '0;
    for (int high = 0; high < 16; high++) begin
      logic [TAG_W:0] group;
      group = '0;
      for (int low = 0; low < 16; low++) begin
        group = group | ({(TAG_W+1){fetch_low[low]}} & {tag_valid[16*high+low], tag_block[16*high+low]});
      end
      fetch_entry = fetch_entry | ({(TAG_W+1){fetch_high[high]}} & group);
    end
  end

  assign fetch_tag_hit = fetch_entry[TAG_W] & (fetch_entry[TAG_W-1:0] == fetch_block[BLOCK_W-1:8]);
  assign probe_tag_hit = tag_valid[probe_block_q[7:0]] & (tag_block[probe_block_q[7:0]] == probe_block_q[BLOCK_W-1:8])
                       & ~(r_beat & (r_line == probe_block_q[7:0]));

  // A fill marks its line valid only if no other fill wrote the first half
  // of that line between its two beats, and neither beat failed.
  assign fill_ok = ~r_spoiled & ~r_beat_err & ~r_err & ~clear;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      tag_valid <= '0;
    end else if (r_beat) begin
      tag_valid[r_line] <= r_last & fill_ok;
    end
    if (r_beat & r_last) begin
      tag_block[r_line] <= r_block[BLOCK_W-1:8];
    end
  end

  // CACHE DATA
  // RAM m holds slots 4m to 4m+3 of each line. The first beat writes RAMs 0
  // and 1, the second RAMs 2 and 3. A beat write blocks a line read.
  logic [127:0]       ram_rdata [4];
  logic [127:0]       ram_wdata [4];
  logic [7:0]         ram_address;
  logic [4*128-1:0]   ram_line;
  logic [31:0]        link_word;

  assign link_word = {line_count, 8'b0, r_link};
  assign ram_address = r_beat ? r_line : (line_out ? chain_line : (fetch_state[FS_START] ? start_head[7:0] : fetch_block[7:0]));
  assign ram_wdata[0] = r_data[127:0];
  assign ram_wdata[1] = r_data[255:128];
  assign ram_wdata[2] = r_data[127:0];
  assign ram_wdata[3] = {link_word, r_data[223:128]};

  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    logic write;

    assign write = r_beat & ((ram >= 2) == r_last);

    mbr_ram_256x128 u_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (write | fetch_issue | chain_issue | start_chain),
      .write      (write),
      .address    (ram_address),
      .write_data (ram_wdata[ram]),
      .read_data  (ram_rdata[ram])
    );

    assign ram_line[128*ram +: 128] = ram_rdata[ram];
  end

  // FETCHER SIGNALS
  logic [SLOT_W-1:0]  fetch_slot;
  logic [COUNT_W-1:0] fetch_rem;       // entries left at the start of fetch_block
  logic [BLOCK_W-1:0] fetch_link;
  logic [3:0]         fetch_count;
  logic               fetch_hit;
  logic               got_low;
  logic               got_high;
  logic               got_err;
  logic               waiting;
  logic               capture;
  logic               capture_low;
  logic               capture_high;
  logic               complete_now;
  logic               err_match;
  logic               fail_now;
  logic               line_now;
  logic               need;
  logic               nxt_free;
  logic               nxt_take;
  logic               out_space;
  logic [3:0]         ram_count;
  logic [BLOCK_W-1:0] ram_link;
  logic               result_hit;
  logic               chain_miss;     // the chained line is not in the cache
  logic               emit_miss;      // and the emitter would take it now
  logic               single;         // the line holds one entry
  logic [SLOTS-1:0]   quiet;          // walker idle or probing its head
  logic               chain_quiet;
  logic [SLOT_W-1:0]  fetch_next;     // fetch_slot + 1, kept apart for its own fanout
  logic [SLOT_W-1:0]  fetch_after;    // fetch_slot + 2
  logic               next_arriving;
  logic               next_known;
  logic               next_start;
  logic               next_empty;
  logic [BLOCK_W-1:0] next_head;
  logic [COUNT_W-1:0] next_count;
  logic               after_arriving;
  logic               after_start;
  logic [BLOCK_W-1:0] after_head;
  logic [COUNT_W-1:0] after_count;
  logic               beside;         // an empty next request's token goes to the next line register
  logic               line_beside;
  logic               token_beside;
  logic               bypass;         // a line goes straight to the emitter
  logic [BLOCK_W-1:0] back_block;
  logic [COUNT_W-1:0] back_rem;
  logic [SLOT_W-1:0]  back_slot;

  // WALKER SIGNALS
  logic [COUNT_W-1:0] walker_rem [SLOTS];
  logic [3:0]         walker_count [SLOTS];
  logic [SLOTS-1:0]   walker_subtract;
  logic [SLOTS-1:0]   walker_first_done;
  logic [SLOTS-1:0]   walker_err;
  logic [BLOCK_W-1:0] walker_err_block [SLOTS];
  logic [SLOTS-1:0]   covered;
  logic [SLOTS-1:0]   redirect;
  logic               probe_any;
  logic               probe_go;
  logic [SLOT_W-1:0]  want_slot;
  logic               want_any;
  logic               want_valid_q;
  logic [SLOT_W-1:0]  want_slot_q;
  logic [BLOCK_W-1:0] want_block_q;
  logic               want_go;
  logic               fast_ok;
  logic               ar_free;
  logic               ar_load;
  logic               ar_from_fast;
  logic [SLOT_W-1:0]  ar_slot;

  // BEAT WALKER
  // Per-walker values of the beat's walker, picked by the decoded ID
  always_comb begin
    r_block = '0;
    r_carry = '0;
    r_first_count = '0;
    r_spoiled = 1'b0;
    r_beat_err = 1'b0;
    r_long = 1'b0;
    r_emitted = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      r_mine[slot] = r_own & r_select[slot] & walker_state[slot][S_FILL];
      r_block = r_block | (walker_block[slot] & {BLOCK_W{r_select[slot]}});
      r_carry = r_carry | (walker_carry[slot] & {3{r_select[slot]}});
      r_first_count = r_first_count | (walker_first_count[slot] & {4{r_select[slot]}});
      r_spoiled = r_spoiled | (walker_spoiled[slot] & r_select[slot]);
      r_beat_err = r_beat_err | (walker_beat_err[slot] & r_select[slot]);
      r_long = r_long | ((walker_rem[slot][COUNT_W-1:4] != '0) & r_select[slot]);
      r_emitted = r_emitted | (slot_emitted[slot] & r_select[slot]);
    end
  end

  // WALKER ARBITRATION
  // Walkers are served oldest first, starting from the fetcher's request.
  always_comb begin
    probe_slot = fetch_slot;
    probe_any = 1'b0;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      logic [SLOT_W-1:0] slot;
      slot = fetch_slot + SLOT_W'(step);
      if (walker_state[slot][S_PROBE] & ~slot_emitted[slot] & ~(probe_go & (probe_slot_q == slot))) begin
        probe_slot = slot;
        probe_any = 1'b1;
      end
    end
  end

  // The address-register choice is made for both outcomes of the AR
  // handshake, which then picks one.
  logic [SLOT_W-1:0] want_slot_when [2];
  logic [1:0]        want_any_when;

  always_comb begin
    for (int free = 0; free < 2; free++) begin
      want_slot_when[free] = fetch_slot;
      want_any_when[free] = 1'b0;
      for (int step = SLOTS - 1; step >= 0; step--) begin
        logic [SLOT_W-1:0] slot;
        slot = fetch_slot + SLOT_W'(step);
        if (walker_state[slot][S_WANT] & ~slot_emitted[slot] & ~redirect[slot]
            & ~(want_go & ~ar_from_fast & 1'(free) & ~drain & (want_slot_q == slot))) begin
          want_slot_when[free] = slot;
          want_any_when[free] = 1'b1;
        end
      end
    end
  end

  assign want_slot = ar_free ? want_slot_when[1] : want_slot_when[0];
  assign want_any = ar_free ? want_any_when[1] : want_any_when[0];

  assign probe_go = probe_valid_q & ~tag_to_fetch & walker_state[probe_slot_q][S_PROBE];

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_valid_q <= 1'b0;
    end else begin
      probe_valid_q <= probe_any;
    end
    probe_slot_q <= probe_slot;
    probe_block_q <= walker_block[probe_slot];
  end

  // A walker whose list goes on for more than one full block needs no parse
  // result to follow the link, so it asks for the next block in the cycle
  // after the second beat. That holds one block per 15 cycles at a read
  // latency of 12.
  // A walker that the fetcher has asked back (a redirect in the cycle before)
  // takes no fast step: on a long list it could run more than the cache's 256
  // lines ahead of the fetcher, overwrite the lines the fetcher still needs,
  // and, always stepping fast, not answer the redirect until its list ends.
  logic [SLOTS-1:0] redirect_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      redirect_q <= '0;
    end else begin
      redirect_q <= redirect;
    end
  end

  assign fast_ok = r_beat & r_last & ~r_err & ~r_beat_err & ~r_emitted & r_long & ~drain & ~|(redirect_q & r_select);

  // The next walker to issue an address is chosen a cycle ahead, like the
  // probe, so the address adder starts from registers.
  assign want_go = want_valid_q & walker_state[want_slot_q][S_WANT] & ~slot_emitted[want_slot_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      want_valid_q <= 1'b0;
    end else begin
      want_valid_q <= want_any;
    end
    want_slot_q <= want_slot;
    want_block_q <= ar_free ? walker_block[want_slot_when[1]] : walker_block[want_slot_when[0]];
  end

  assign ar_free = ~m_axi_arvalid | m_axi_arready;
  assign ar_from_fast = fast_ok;
  assign ar_load = ar_free & ~drain & (fast_ok | want_go);
  assign ar_slot = ar_from_fast ? r_slot : want_slot_q;

  // REDIRECTS
  // A fetcher miss that no read in flight will answer sends the request's own
  // walker back to the missing block. The fetcher takes that block straight
  // from the read data, so a conflict in the cache never stalls it for good.
  // A read whose first beat has passed still answers a fetcher that took
  // that beat, because its second beat is yet to come.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic same;
      same = walker_block[slot] == fetch_block;
      covered[slot] = same & (walker_state[slot][S_WANT]
                    | ((walker_state[slot][S_ISSUED] | walker_state[slot][S_FILL]) & (~walker_first_done[slot] | got_low)));
    end
  end

  always_comb begin
    redirect = '0;
    redirect[fetch_slot] = need;
  end

  // WALKERS
  // The next state is formed twice, once for a free address register and once
  // for a held one, and the AR handshake picks one at the flops. The ready
  // comes from across the GPU and has no time left for the walker decisions.
  for (genvar free = 0; free < 2; free++) begin : g_free
    logic [5:0]         state [SLOTS];
    logic [BLOCK_W-1:0] block [SLOTS];
    logic [COUNT_W-1:0] rem [SLOTS];
    logic [3:0]         count [SLOTS];
    logic [3:0]         first_count [SLOTS];
    logic [2:0]         carry [SLOTS];
    logic [BLOCK_W-1:0] err_block [SLOTS];
    logic [SLOTS-1:0]   subtract;
    logic [SLOTS-1:0]   first_done;
    logic [SLOTS-1:0]   spoiled;
    logic [SLOTS-1:0]   beat_err;
    logic [SLOTS-1:0]   err;
    logic               load;

    assign load = 1'(free) & ~drain & (fast_ok | want_go);

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic mine;
        logic free_state;
        logic loaded;
        mine = r_mine[slot];
        loaded = load & ~ar_from_fast & (want_slot_q == SLOT_W'(slot));
        free_state = walker_state[slot][S_IDLE] | walker_state[slot][S_PROBE]
                   | walker_state[slot][S_WANT] | walker_state[slot][S_DECIDE];

        state[slot] = walker_state[slot];
        block[slot] = walker_block[slot];
        rem[slot] = walker_rem[slot];
        count[slot] = walker_count[slot];
        first_count[slot] = walker_first_count[slot];
        carry[slot] = walker_carry[slot];
        err_block[slot] = walker_err_block[slot];
        subtract[slot] = walker_subtract[slot];
        first_done[slot] = walker_first_done[slot];
        spoiled[slot] = walker_spoiled[slot];
        beat_err[slot] = walker_beat_err[slot];
        err[slot] = walker_err[slot];

        if (walker_subtract[slot]) begin
          rem[slot] = walker_rem[slot] - COUNT_W'(walker_count[slot]);
          subtract[slot] = 1'b0;
        end

        if (record_q & (record_slot_q == SLOT_W'(slot))) begin
          state[slot] = arrive_empty ? W_IDLE : W_PROBE;
          block[slot] = pt_rdata.head;
          rem[slot] = pt_rdata.count;
          subtract[slot] = 1'b0;
          err[slot] = 1'b0;
        end else if (loaded) begin
          state[slot] = W_ISSUED;
          first_done[slot] = 1'b0;
          spoiled[slot] = 1'b0;
          beat_err[slot] = 1'b0;
        end else if (free_state) begin
          if (redirect[slot]) begin
            state[slot] = W_WANT;
            block[slot] = fetch_block;
            rem[slot] = fetch_rem;
            subtract[slot] = 1'b0;
          end else if (slot_emitted[slot]) begin
            state[slot] = W_IDLE;
          end else if (walker_state[slot][S_PROBE]) begin
            if (probe_go & (probe_slot_q == SLOT_W'(slot))) begin
              state[slot] = probe_tag_hit ? W_IDLE : W_WANT;
            end
          end else if (walker_state[slot][S_DECIDE]) begin
            if (walker_rem[slot] > COUNT_W'(walker_count[slot])) begin
              rem[slot] = walker_rem[slot] - COUNT_W'(walker_count[slot]);
              state[slot] = W_PROBE;
            end else begin
              state[slot] = W_IDLE;
            end
          end
        end else if (walker_state[slot][S_ISSUED]) begin
          if (m_axi_arvalid & 1'(free) & (m_axi_arid[SLOT_W-1:0] == SLOT_W'(slot))) begin
            state[slot] = W_FILL;
          end
        end else if (mine & ~r_last) begin
          first_done[slot] = 1'b1;
          beat_err[slot] = r_err;
          first_count[slot] = beat_count;
          carry[slot] = beat_carry;
        end else if (mine) begin
          block[slot] = r_link;
          count[slot] = line_count;
          if (r_err | walker_beat_err[slot]) begin
            state[slot] = W_IDLE;
            if (~walker_err[slot]) begin
              err[slot] = 1'b1;
              err_block[slot] = walker_block[slot];
            end
          end else if (fast_ok & load) begin
            subtract[slot] = 1'b1;
            state[slot] = W_ISSUED;
            first_done[slot] = 1'b0;
            spoiled[slot] = 1'b0;
            beat_err[slot] = 1'b0;
          end else if (redirect[slot]) begin
            state[slot] = W_WANT;
            block[slot] = fetch_block;
            rem[slot] = fetch_rem;
          end else if (slot_emitted[slot]) begin
            state[slot] = W_IDLE;
          end else if (fast_ok) begin
            subtract[slot] = 1'b1;
            state[slot] = W_WANT;
          end else begin
            state[slot] = W_DECIDE;
          end
        end

        // A first-half write by another fill, or a cache clear, spoils a fill
        // that has already written its own first half.
        if ((walker_state[slot][S_FILL] & walker_first_done[slot] & r_beat & ~r_last
             & ~r_select[slot] & (r_line == walker_block[slot][7:0]))
            | (clear & (walker_state[slot][S_FILL] | walker_state[slot][S_ISSUED]))) begin
          spoiled[slot] = 1'b1;
        end
      end
    end
  end

  // A probe outcome is the last input to a walker's state, behind both
  // copies, because the tag lookup is the longest path into it. The probing
  // walker's state depends on nothing else in that cycle.
  logic [SLOTS-1:0] probe_decides;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      probe_decides[slot] = ~(record_q & (record_slot_q == SLOT_W'(slot))) & walker_state[slot][S_PROBE]
                          & ~redirect[slot] & ~slot_emitted[slot] & probe_go & (probe_slot_q == SLOT_W'(slot));
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (ar_free) begin
        walker_block[slot] <= g_free[1].block[slot];
        walker_rem[slot] <= g_free[1].rem[slot];
        walker_count[slot] <= g_free[1].count[slot];
        walker_first_count[slot] <= g_free[1].first_count[slot];
        walker_carry[slot] <= g_free[1].carry[slot];
        walker_err_block[slot] <= g_free[1].err_block[slot];
      end else begin
        walker_block[slot] <= g_free[0].block[slot];
        walker_rem[slot] <= g_free[0].rem[slot];
        walker_count[slot] <= g_free[0].count[slot];
        walker_first_count[slot] <= g_free[0].first_count[slot];
        walker_carry[slot] <= g_free[0].carry[slot];
        walker_err_block[slot] <= g_free[0].err_block[slot];
      end
      if (rst) begin
        walker_state[slot] <= W_IDLE;
        walker_subtract[slot] <= 1'b0;
        walker_first_done[slot] <= 1'b0;
        walker_spoiled[slot] <= 1'b0;
        walker_beat_err[slot] <= 1'b0;
        walker_err[slot] <= 1'b0;
      end else if (probe_decides[slot]) begin
        walker_state[slot] <= probe_tag_hit ? W_IDLE : W_WANT;
        walker_subtract[slot] <= g_free[1].subtract[slot];
        walker_first_done[slot] <= g_free[1].first_done[slot];
        walker_spoiled[slot] <= g_free[1].spoiled[slot];
        walker_beat_err[slot] <= g_free[1].beat_err[slot];
        walker_err[slot] <= g_free[1].err[slot];
      end else if (ar_free) begin
        walker_state[slot] <= g_free[1].state[slot];
        walker_subtract[slot] <= g_free[1].subtract[slot];
        walker_first_done[slot] <= g_free[1].first_done[slot];
        walker_spoiled[slot] <= g_free[1].spoiled[slot];
        walker_beat_err[slot] <= g_free[1].beat_err[slot];
        walker_err[slot] <= g_free[1].err[slot];
      end else begin
        walker_state[slot] <= g_free[0].state[slot];
        walker_subtract[slot] <= g_free[0].subtract[slot];
        walker_first_done[slot] <= g_free[0].first_done[slot];
        walker_spoiled[slot] <= g_free[0].spoiled[slot];
        walker_beat_err[slot] <= g_free[0].beat_err[slot];
        walker_err[slot] <= g_free[0].err[slot];
      end
    end
  end

  // READ ADDRESS
  // Both candidate addresses are summed from registers before the choice, to
  // keep the carry chain off the walker decisions.
  logic [SLOT_W-1:0] ar_id_q;
  logic [ADDR_W-1:0] fast_addr;
  logic [ADDR_W-1:0] want_addr;

  // The block field is summed with a parallel-prefix carry, written out
  // because synthesis maps a plain adder to a ripple chain. The top bits
  // take only the carry, so their increment runs beside the block sum.
  function automatic logic [ADDR_W-1:0] block_address(input logic [ADDR_W-1:0] base, input logic [BLOCK_W-1:0] block);
    logic [BLOCK_W-1:0]        generate_bits;
    logic [BLOCK_W-1:0]        propagate_bits;
    logic [BLOCK_W-1:0]        carry_group;
    logic [BLOCK_W-1:0]        propagate_group;
    logic [BLOCK_W:0]          low;
    logic [ADDR_W-BLOCK_W-7:0] high;
    generate_bits = base[BLOCK_W+5:6] & block;
    propagate_bits = base[BLOCK_W+5:6] ^ block;
    carry_group = generate_bits;
    propagate_group = propagate_bits;
    for (int span = 1; span < BLOCK_W; span = span * 2) begin
      for (int index = BLOCK_W - 1; index >= span; index--) begin
        carry_group[index] = carry_group[index] | (propagate_group[index] & carry_group[index-span]);
        propagate_group[index] = propagate_group[index] & propagate_group[index-span];
      end
    end
    low = {carry_group[BLOCK_W-1], propagate_bits ^ {carry_group[BLOCK_W-2:0], 1'b0}};
    high = base[ADDR_W-1:BLOCK_W+6];
    if (low[BLOCK_W]) begin
      high = high + 1'b1;
    end
    return {high, low[BLOCK_W-1:0], base[5:0]};
  endfunction

  assign fast_addr = block_address(pool_base, r_link);
  assign want_addr = block_address(pool_base, want_block_q);

  assign m_axi_arid = 4'(ar_id_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
    end else if (ar_free) begin
      m_axi_arvalid <= ar_load;
    end
    if (ar_load) begin
      m_axi_araddr <= (fast_addr & {ADDR_W{ar_from_fast}}) | (want_addr & {ADDR_W{~ar_from_fast}});
      ar_id_q <= ar_slot;
    end
  end

  // FETCHER
  // Follows the lists in request order and hands lines to the emitter, from
  // the cache on a hit, or from the request's own read data on a miss.

  assign start_arriving = record_q & (record_slot_q == fetch_slot);
  assign start_ready = slot_used[fetch_slot] & ~slot_fetched[fetch_slot] & (slot_recorded[fetch_slot] | start_arriving);
  assign start_empty = start_arriving ? arrive_empty : slot_empty[fetch_slot];
  assign start_head = start_arriving ? pt_rdata.head : slot_head[fetch_slot];
  assign start_count = start_arriving ? pt_rdata.count : slot_count[fetch_slot];

  assign fetch_issue = tag_to_fetch & ~r_raw & nxt_free;
  assign ram_count = ram_line[32*15+LINK_COUNT_LSB +: 4];
  assign ram_link = ram_line[32*15 +: BLOCK_W];
  assign fetch_more = fetch_rem > COUNT_W'(ram_count);

  // CHAINED READS
  // A line of one entry that goes straight to the emitter leaves it free in
  // the next cycle, so the following line is read at once, at the link of the
  // read data or at the head of the next request. Its tag is checked in the
  // next cycle from the registered address, and the line is dropped on a
  // miss. The tag look-up takes most of a cycle, so it is never addressed
  // from the read data, and its result decides only a few flops.
  // A chained line that the emitter cannot take at once waits in the next
  // line register, which is always free in CHAIN, so a held output costs the
  // fetcher no more than the cycle in which it is held.
  assign result_hit = fetch_state[FS_RESULT] & fetch_hit;
  assign line_out = result_hit | fetch_state[FS_CHAIN];
  assign chain_miss = fetch_state[FS_CHAIN] & ~fetch_tag_hit;
  assign emit_miss = chain_miss & ~cur_valid_ctl;
  assign single = ram_count == 4'd1;

  // A record that arrives in this cycle is read before its count is known,
  // and an empty request wastes that read.
  assign next_arriving = record_q & (record_slot_q == fetch_next);
  assign next_known = slot_used[fetch_next] & ~slot_fetched[fetch_next]
                    & ((slot_recorded[fetch_next] & ~slot_empty[fetch_next]) | next_arriving);
  assign next_start = slot_used[fetch_next] & ~slot_fetched[fetch_next]
                    & (next_arriving ? ~arrive_empty : slot_recorded[fetch_next] & ~slot_empty[fetch_next]);
  assign next_empty = slot_used[fetch_next] & ~slot_fetched[fetch_next]
                    & (next_arriving ? arrive_empty : slot_recorded[fetch_next] & slot_empty[fetch_next]);
  assign next_head = next_arriving ? pt_rdata.head : slot_head[fetch_next];
  assign next_count = next_arriving ? pt_rdata.count : slot_count[fetch_next];

  // EMPTY REQUESTS BESIDE A LINE
  // A line that ends its request and goes straight to the emitter leaves the
  // next line register free, so the token of an empty request behind it is
  // written there in the same cycle, and the fetcher moves on to the request
  // after that one. A chained line that misses writes no token.
  assign after_arriving = record_q & (record_slot_q == fetch_after);
  assign after_start = slot_used[fetch_after] & ~slot_fetched[fetch_after]
                     & (after_arriving ? ~arrive_empty : slot_recorded[fetch_after] & ~slot_empty[fetch_after]);
  assign after_head = after_arriving ? pt_rdata.head : slot_head[fetch_after];
  assign after_count = after_arriving ? pt_rdata.count : slot_count[fetch_after];

  assign beside = bypass & ~fetch_more & next_empty;
  assign line_beside = line_out & beside;
  assign token_beside = line_beside & ~chain_miss;

  // A walker that wants or reads a block usually means that the chained
  // line will miss, and the cycles of RESTORE can let its first beat pass
  // before the fetcher waits for it, so such a line goes through LOOK.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      quiet[slot] = walker_state[slot][S_IDLE] | walker_state[slot][S_PROBE];
    end
  end

  assign chain_quiet = fetch_more ? quiet[fetch_slot] : quiet[fetch_next];
  assign chain_issue = line_out & ~cur_valid_ctl & out_space & ~r_raw & single & chain_quiet & (fetch_more | next_known);
  assign chain_line = fetch_more ? ram_link[7:0] : next_head[7:0];

  // A request whose record arrives late has its head read as it starts, as a
  // chained line, whenever the next line register is free by the next cycle.
  assign start_chain = fetch_state[FS_START] & start_ready & ~start_empty & ~r_raw & quiet[fetch_slot] & nxt_free;

  assign waiting = (fetch_state[FS_RESULT] & ~fetch_hit) | fetch_state[FS_WAIT];
  assign capture = waiting & r_beat & (r_slot == fetch_slot) & (r_block == fetch_block);
  assign capture_low = capture & ~r_last;
  assign capture_high = capture & r_last;
  assign complete_now = waiting & (got_low | capture_low) & (got_high | capture_high);
  assign err_match = waiting & walker_err[fetch_slot] & (walker_err_block[fetch_slot] == fetch_block);
  assign fail_now = err_match | (complete_now & (got_err | (capture & r_err)));
  assign line_now = complete_now & ~fail_now;
  assign need = waiting & ~complete_now & ~err_match & ~covered[fetch_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state <= F_START;
      fetch_slot <= '0;
      fetch_next <= SLOT_W'(1);
      fetch_after <= SLOT_W'(2);
      got_low <= 1'b0;
      got_high <= 1'b0;
      got_err <= 1'b0;
    end else begin
      case (1'b1)
        fetch_state[FS_START]: begin
          if (start_ready & ~start_empty) begin
            fetch_block <= start_head;
            {fetch_high, fetch_low} <= line_select(start_head[7:0]);
            fetch_rem <= start_count;
            fetch_state <= start_chain ? F_CHAIN : F_LOOK;
          end else if (start_ready & nxt_free) begin
            fetch_slot <= fetch_next;
            fetch_next <= fetch_after;
            fetch_after <= fetch_after + 1'b1;

            // The request after an empty one starts at once.
            if (next_start) begin
              fetch_block <= next_head;
              {fetch_high, fetch_low} <= line_select(next_head[7:0]);
              fetch_rem <= next_count;
              fetch_state <= F_LOOK;
            end
          end
        end
        fetch_state[FS_LOOK]: begin
          if (fetch_issue) begin
            fetch_hit <= fetch_tag_hit;
            fetch_state <= F_RESULT;
          end
        end
        fetch_state[FS_DECIDE]: begin
          fetch_block <= fetch_link;
          {fetch_high, fetch_low} <= line_select(fetch_link[7:0]);
          fetch_rem <= fetch_rem - COUNT_W'(fetch_count);
          if (fetch_rem > COUNT_W'(fetch_count)) begin
            fetch_state <= F_LOOK;
          end else begin
            fetch_slot <= fetch_next;
            fetch_next <= fetch_after;
            fetch_after <= fetch_after + 1'b1;
            fetch_state <= F_START;
          end
        end
        fetch_state[FS_RESTORE]: begin
          fetch_block <= back_block;
          {fetch_high, fetch_low} <= line_select(back_block[7:0]);
          fetch_rem <= back_rem;
          fetch_slot <= back_slot;
          fetch_next <= back_slot + 1'b1;
          fetch_after <= back_slot + SLOT_W'(2);
          fetch_state <= F_LOOK;
        end
        default: begin
          if (line_out) begin
            fetch_block <= ram_link;
            {fetch_high, fetch_low} <= line_select(ram_link[7:0]);
            fetch_rem <= fetch_rem - COUNT_W'(ram_count);
            if (fetch_more) begin
              fetch_state <= chain_issue ? F_CHAIN : F_LOOK;
            end else if (next_start) begin
              fetch_slot <= fetch_next;
              fetch_next <= fetch_after;
              fetch_after <= fetch_after + 1'b1;
              fetch_block <= next_head;
              {fetch_high, fetch_low} <= line_select(next_head[7:0]);
              fetch_rem <= next_count;
              fetch_state <= chain_issue ? F_CHAIN : F_LOOK;
            end else if (beside) begin
              fetch_slot <= fetch_after;
              fetch_next <= fetch_after + 1'b1;
              fetch_after <= fetch_after + SLOT_W'(2);
              fetch_state <= F_START;
              if (after_start) begin
                fetch_block <= after_head;
                {fetch_high, fetch_low} <= line_select(after_head[7:0]);
                fetch_rem <= after_count;
                fetch_state <= F_LOOK;
              end
            end else begin
              fetch_slot <= fetch_next;
              fetch_next <= fetch_after;
              fetch_after <= fetch_after + 1'b1;
              fetch_state <= F_START;
            end

            // A chained line advances the registers before its tag check
            // ends, and a miss only sends the state to RESTORE.
            if (chain_miss) begin
              fetch_state <= F_RESTORE;
            end
          end else if (fail_now) begin
            fetch_slot <= fetch_next;
            fetch_next <= fetch_after;
            fetch_after <= fetch_after + 1'b1;
            fetch_state <= F_START;
          end else if (line_now) begin
            fetch_state <= F_DECIDE;
          end else begin
            fetch_state <= F_WAIT;
          end
          if (fail_now | line_now) begin
            got_low <= 1'b0;
            got_high <= 1'b0;
            got_err <= 1'b0;
          end else if (capture) begin
            got_low <= got_low | capture_low;
            got_high <= got_high | capture_high;
            got_err <= got_err | r_err;
          end
        end
      endcase
    end
    if (capture_high) begin
      fetch_link <= r_link;
      fetch_count <= line_count;
    end
    if (fetch_state[FS_CHAIN]) begin
      back_block <= fetch_block;
      back_rem <= fetch_rem;
      back_slot <= fetch_slot;
    end
  end

  // NEXT LINE
  // One line waits here while the emitter works through the current one.
  logic [COUNT_W-1:0] nxt_rem;
  logic [TILE_W-1:0]  nxt_tile;
  logic [SLOT_W-1:0]  nxt_slot;
  logic [LINE_W-1:0]  nxt_row;
  logic               token_now;

  assign nxt_take = nxt_valid_ctl & ~cur_valid_ctl & out_space;
  assign nxt_free = ~nxt_valid_ctl | nxt_take;
  assign bypass = line_out & ~cur_valid_ctl & out_space;
  assign token_now = (fetch_state[FS_START] & start_ready & start_empty & nxt_free) | fail_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      nxt_valid <= 1'b0;
      nxt_valid_ctl <= 1'b0;
    end else if (token_now | line_now | (line_out & ~bypass & ~chain_miss) | token_beside) begin
      nxt_valid <= 1'b1;
      nxt_valid_ctl <= 1'b1;
    end else if (nxt_take) begin
      nxt_valid <= 1'b0;
      nxt_valid_ctl <= 1'b0;
    end
    if (token_now | line_now | (line_out & ~bypass) | line_beside) begin
      nxt_token <= token_now | line_beside;
      nxt_rem <= fetch_rem;
      nxt_tile <= line_beside ? slot_tile[fetch_next] : slot_tile[fetch_slot];
      nxt_slot <= line_beside ? fetch_next : fetch_slot;
    end
    if (line_out) begin
      nxt_row <= ram_line[LINE_W-1:0];
    end else if (capture_low) begin
      nxt_row[DATA_W-1:0] <= r_data;
    end else if (capture_high) begin
      nxt_row[LINE_W-1:DATA_W] <= r_data[HIGH_W-1:0];
    end
  end

  // EMITTER
  // The current line shifts down by one entry per output, so the entry to
  // send is always in slots 0 to 2. Its first entry comes from the next line
  // or, on a hit with nothing waiting, straight from the cache RAMs.
  logic [LINE_W-33:0] cur_row;        // slot 14 is always a pad after a shift
  logic [COUNT_W-1:0] cur_rem;
  logic [TILE_W-1:0]  cur_tile;
  logic [SLOT_W-1:0]  cur_slot;
  logic [LINE_W-1:0]  row;
  logic [COUNT_W-1:0] row_rem;
  logic [TILE_W-1:0]  row_tile;
  logic [SLOT_W-1:0]  row_slot;
  logic               row_token;
  logic               row_valid;
  logic [1:0]         kind;
  logic [1:0]         next_kind;
  logic               go_unchecked;     // before the tag check of a chained line
  logic               push_unchecked;
  logic               go;
  logic               pad;
  logic               push;
  logic               last;
  logic [LINE_W-33:0] shifted;
  logic [TILE_W-1:0]    push_tile;
  logic [MESHLET_W-1:0] push_meshlet;
  logic [MASK_W-1:0]    push_mask;

  logic [1:0] row_kind;
  logic [1:0] row_kind_full;     // kind of the entry after a full one
  logic [1:0] row_kind_masked;   // kind of the entry after a masked one

  // LINE DATA
  always_comb begin
    if (cur_valid) begin
      row = {32'b0, cur_row};
      row_tile = cur_tile;
    end else if (nxt_valid) begin
      row = nxt_row;
      row_tile = nxt_tile;
    end else begin
      row = ram_line[LINE_W-1:0];
      row_tile = slot_tile[fetch_slot];
    end
  end

  // LINE CONTROL
  always_comb begin
    if (cur_valid_ctl) begin
      row_rem = cur_rem;
      row_slot = cur_slot;
      row_token = 1'b0;
      row_valid = 1'b1;
      row_kind = cur_row[31:30];
      row_kind_full = cur_row[63:62];
      row_kind_masked = cur_row[127:126];
    end else if (nxt_valid_ctl) begin
      row_rem = nxt_rem;
      row_slot = nxt_slot;
      row_token = nxt_token;
      row_valid = 1'b1;
      row_kind = nxt_row[31:30];
      row_kind_full = nxt_row[63:62];
      row_kind_masked = nxt_row[127:126];
    end else begin
      row_rem = fetch_rem;
      row_slot = fetch_slot;
      row_token = 1'b0;
      row_valid = line_out;
      row_kind = ram_line[31:30];
      row_kind_full = ram_line[63:62];
      row_kind_masked = ram_line[127:126];
    end
  end

  assign kind = row_kind;
  assign next_kind = kind[1] ? row_kind_masked : row_kind_full;
  assign shifted = row[31] ? {64'b0, row[LINE_W-1:96]} : row[LINE_W-1:32];
  assign go_unchecked = out_space & row_valid;
  assign pad = ~row_token & (kind == KIND_PAD);
  assign push_unchecked = go_unchecked & ~pad;
  assign go = go_unchecked & ~emit_miss;
  assign push = push_unchecked & ~emit_miss;
  assign last = row_token | (row_rem == COUNT_W'(1));

  assign push_tile = row_tile;
  assign push_meshlet = row_token ? '0 : row[MESHLET_W-1:0];
  assign push_mask = row_token ? '0 : (row[31] ? row[95:32] : '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_valid_ctl <= 1'b0;
    end else if (go) begin
      cur_valid <= push & ~last & (next_kind != KIND_PAD);
      cur_valid_ctl <= push & ~last & (next_kind != KIND_PAD);
    end
    if (go_unchecked) begin
      cur_row <= shifted;
      cur_rem <= row_rem - COUNT_W'(1);
      cur_tile <= row_tile;
      cur_slot <= row_slot;
    end
  end

  // OUTPUT QUEUE
  // Two entries, so the emitter decides from registers alone. The port
  // signals come straight from the first entry.
  logic                 first_valid;
  logic                 second_valid;
  logic                 pop;
  logic [TILE_W-1:0]    second_tile;
  logic [MESHLET_W-1:0] second_meshlet;
  logic [MASK_W-1:0]    second_mask;
  logic                 second_last;
  logic                 second_empty;

  assign out_space = ~second_valid_ctl;
  assign out_valid = first_valid & ~drain;
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      second_valid_ctl <= 1'b0;
    end else begin
      first_valid <= second_valid | push | (first_valid & ~pop);
      second_valid <= (second_valid & ~pop) | (push & first_valid & ~pop);
      second_valid_ctl <= (second_valid & ~pop) | (push & first_valid & ~pop);
    end
    if (rst) begin
      out_last <= 1'b0;
      out_empty <= 1'b0;
    end else if ((~first_valid | pop) & (second_valid | push)) begin
      out_last <= second_valid ? second_last : last;
      out_empty <= second_valid ? second_empty : row_token;
    end
    if (~first_valid | pop) begin
      out_tile <= second_valid ? second_tile : push_tile;
      out_meshlet <= second_valid ? second_meshlet : push_meshlet;
      out_mask <= second_valid ? second_mask : push_mask;
    end
    if (push_unchecked & first_valid & ~pop) begin
      second_tile <= push_tile;
      second_meshlet <= push_meshlet;
      second_mask <= push_mask;
      second_last <= last;
      second_empty <= row_token;
    end
  end

  // REQUEST SLOT STATE
  // A slot is free again once its last output is queued and its walker owes
  // no read data, so a late beat can never reach the next request. A walker
  // still probing a cached head owes none and cannot load the address
  // register in this cycle, so its slot retires with the last output too.
  // The emitted flag then stays set until the slot is taken again, which
  // sends the walker to IDLE and keeps it out of both choices meanwhile.
  logic [SLOTS-1:0] retire;
  logic [SLOTS-1:0] finish;
  logic [SLOTS-1:0] retire_held;   // retire without an output this cycle
  logic [SLOTS-1:0] retire_push;   // retire if the output is pushed

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      finish[slot] = push & last & (row_slot == SLOT_W'(slot));
      retire_held[slot] = slot_used[slot] & slot_emitted[slot] & ~walker_state[slot][S_ISSUED] & ~walker_state[slot][S_FILL];
      retire_push[slot] = retire_held[slot] | (last & (row_slot == SLOT_W'(slot))
                        & (walker_state[slot][S_IDLE] | walker_state[slot][S_PROBE]));
      retire[slot] = push ? retire_push[slot] : retire_held[slot];
    end
  end

  // The ready is registered from the next state of the slots, because the
  // replay request port has little time left after its input delay. The flag
  // is formed for both outcomes of the request handshake, which picks one
  // last. The slot after the next allocation is never the one being
  // allocated, so the flag depends on the output push only through that
  // slot's retire term.
  logic [SLOT_W-1:0] alloc_next;
  logic [1:0]        free_when;

  assign alloc_next = alloc_slot + 1'b1;
  assign free_when[0] = ~slot_used[alloc_slot] | (push ? retire_push[alloc_slot] : retire_held[alloc_slot]);
  assign free_when[1] = ~slot_used[alloc_next] | (push ? retire_push[alloc_next] : retire_held[alloc_next]);

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_free_q <= 1'b0;
    end else begin
      alloc_free_q <= accept ? free_when[1] : free_when[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_used <= '0;
      slot_issued <= '0;
      slot_recorded <= '0;
      slot_fetched <= '0;
      slot_emitted <= '0;
      alloc_slot <= '0;
      record_slot <= '0;
    end else begin
      if (accept) begin
        slot_used[alloc_slot] <= 1'b1;
        slot_issued[alloc_slot] <= 1'b0;
        slot_recorded[alloc_slot] <= 1'b0;
        slot_fetched[alloc_slot] <= 1'b0;
        slot_emitted[alloc_slot] <= 1'b0;
        alloc_slot <= alloc_slot + 1'b1;
      end
      if (record_read) begin
        slot_issued[record_slot] <= 1'b1;
        record_slot <= record_slot + 1'b1;
      end
      if (record_q) begin
        slot_recorded[record_slot_q] <= 1'b1;
      end
      if ((fetch_state[FS_START] & start_ready & start_empty & nxt_free) | fail_now
          | (line_out & ~fetch_more)
          | (fetch_state[FS_DECIDE] & ~(fetch_rem > COUNT_W'(fetch_count)))) begin
        slot_fetched[fetch_slot] <= 1'b1;
      end
      if (token_beside) begin
        slot_fetched[fetch_next] <= 1'b1;
      end
      if (fetch_state[FS_RESTORE]) begin
        slot_fetched[back_slot] <= 1'b0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (finish[slot]) begin
          slot_emitted[slot] <= 1'b1;
        end
        if (retire[slot]) begin
          slot_used[slot] <= 1'b0;
        end
      end
    end
    if (accept) begin
      slot_tile[alloc_slot] <= req_tile;
    end
    if (record_q) begin
      slot_head[record_slot_q] <= pt_rdata.head;
      slot_count[record_slot_q] <= pt_rdata.count;
      slot_empty[record_slot_q] <= arrive_empty;
    end
  end

  // Record tail and flags, reserved entry bits and the exhaustion marker of a
  // link are not needed to replay.
  logic unused_fields;

  assign unused_fields = ^{pt_rdata.flags, pt_rdata.tail, ram_line[32*15+BLOCK_W +: 8], row[30:MESHLET_W]};

  // STATUS
  always_comb begin
    outstanding = m_axi_arvalid;
    for (int slot = 0; slot < SLOTS; slot++) begin
      outstanding = outstanding | walker_state[slot][S_FILL];
    end
  end

  assign busy = (|slot_used) | first_valid | second_valid;

endmodule
