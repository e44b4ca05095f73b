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

  // Walker states
  localparam logic [2:0] W_IDLE   = 3'd0;
  localparam logic [2:0] W_PROBE  = 3'd1;  // tag check before a read
  localparam logic [2:0] W_WANT   = 3'd2;  // waits for the address register
  localparam logic [2:0] W_ISSUED = 3'd3;  // in the address register
  localparam logic [2:0] W_FILL   = 3'd4;  // read data owed
  localparam logic [2:0] W_DECIDE = 3'd5;  // near the list end, count check

  // Fetcher states
  localparam logic [2:0] F_START   = 3'd0;
  localparam logic [2:0] F_LOOK    = 3'd1;
  localparam logic [2:0] F_RESULT  = 3'd2;
  localparam logic [2:0] F_WAIT    = 3'd3;
  localparam logic [2:0] F_DECIDE  = 3'd4;
  localparam logic [2:0] F_CHAIN   = 3'd5;  // line read without a look-up, tag checked now
  localparam logic [2:0] F_RESTORE = 3'd6;  // back to a chained block that missed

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
  logic [SLOT_W-1:0]  record_slot_next;

  assign pt_req = slot_used[record_slot] & ~slot_issued[record_slot];
  assign pt_tile = record_tile_q;
  assign record_slot_next = record_read ? record_slot + 1'b1 : record_slot;

  always_ff @(posedge clk) begin
    if (accept & (alloc_slot == record_slot_next)) begin
      record_tile_q <= req_tile;
    end else begin
      record_tile_q <= slot_tile[record_slot_next];
    end
  end
  assign record_read = pt_req & pt_gnt;

  if (LANES == 4) begin : g_map4
    assign record_lane = {pt_tile[5], pt_tile[0]};
    assign record_local = {pt_tile[9:6], pt_tile[4:1]};
  end else begin : g_map2
    assign record_lane = pt_tile[0];
    assign record_local = {pt_tile[9:5], pt_tile[4:1]};
  end

  assign started_bit = started[record_lane][record_local];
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
  logic [3:0]        r_id;
  logic              r_last;
  logic              r_err;
  logic [DATA_W-1:0] r_data;
  logic              r_beat;
  logic [SLOT_W-1:0] r_slot;
  logic [2:0]        walker_state [SLOTS];

  assign m_axi_rready = 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_raw <= 1'b0;
      error_event <= 1'b0;
    end else begin
      r_raw <= m_axi_rvalid;
      error_event <= m_axi_rvalid & (m_axi_rresp != 2'b00);
    end
    r_id <= m_axi_rid;
    r_last <= m_axi_rlast;
    r_err <= m_axi_rresp != 2'b00;
    r_data <= m_axi_rdata;
  end

  assign r_slot = r_id[SLOT_W-1:0];
  assign r_beat = r_raw & (r_id[3:SLOT_W] == '0) & (walker_state[r_slot] == W_FILL);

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
      start[2:0] = walker_carry[r_slot];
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

  assign line_count = walker_first_count[r_slot] + beat_count;
  assign r_link = r_data[DATA_W-32 +: BLOCK_W];

  // TAGS
  logic [LINES-1:0]   tag_valid;
  logic [TAG_W-1:0]   tag_block [LINES];
  logic [7:0]         tag_index;
  logic [TAG_W-1:0]   tag_compare;
  logic               tag_hit;
  logic [BLOCK_W-1:0] walker_block [SLOTS];
  logic [7:0]         r_line;
  logic               fill_ok;
  logic [SLOTS-1:0]   walker_spoiled;
  logic [SLOTS-1:0]   walker_beat_err;
  logic               fetch_issue;
  logic               chain_issue;
  logic               start_chain;    // a request's head read as it starts
  logic               chain_hit;
  logic               line_out;       // a line leaves the RAMs for the emitter
  logic [7:0]         chain_line;
  logic [BLOCK_W-1:0] start_head;
  logic [BLOCK_W-1:0] fetch_block;
  logic [SLOT_W-1:0]  probe_slot;
  logic [2:0]         fetch_state;
  logic               nxt_valid;
  logic               cur_valid;

  assign r_line = walker_block[r_slot][7:0];

  // The probe address is registered a cycle ahead, so the tag read mux is
  // addressed from flops through one select.
  logic               probe_valid_q;
  logic [SLOT_W-1:0]  probe_slot_q;
  logic [BLOCK_W-1:0] probe_block_q;

  // The fetcher owns the port whenever it may look up, decided from its own
  // state alone. A fetcher whose next line is held behind a busy current line
  // cannot look up, so it leaves the port to the probes.
  logic               tag_to_fetch;

  assign tag_to_fetch = (fetch_state == F_LOOK) & ~(nxt_valid & cur_valid);
  assign tag_index = tag_to_fetch ? fetch_block[7:0] : probe_block_q[7:0];
  assign tag_compare = tag_to_fetch ? fetch_block[BLOCK_W-1:8] : probe_block_q[BLOCK_W-1:8];

  // A line that a beat writes in this cycle counts as a miss.
  assign tag_hit = tag_valid[tag_index] & (tag_block[tag_index] == tag_compare) & ~(r_beat & (r_line == tag_index));

  // The tag of a chained line is checked in CHAIN by a compare of its own,
  // and the probes keep the port meanwhile. No beat test is needed, because
  // the line was read in a cycle without a beat and a beat in this cycle
  // changes the tags only at its end.
  assign chain_hit = tag_valid[fetch_block[7:0]] & (tag_block[fetch_block[7:0]] == fetch_block[BLOCK_W-1:8]);

  // A fill marks its line valid only if no other fill wrote the first half
  // of that line between its two beats, and neither beat failed.
  assign fill_ok = ~walker_spoiled[r_slot] & ~walker_beat_err[r_slot] & ~r_err & ~clear;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      tag_valid <= '0;
    end else if (r_beat) begin
      tag_valid[r_line] <= r_last & fill_ok;
    end
    if (r_beat & r_last) begin
      tag_block[r_line] <= walker_block[r_slot][BLOCK_W-1:8];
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

  always_comb begin
    if (r_beat) begin
      ram_address = r_line;
    end else if (line_out) begin
      ram_address = chain_line;
    end else if (fetch_state == F_START) begin
      ram_address = start_head[7:0];
    end else begin
      ram_address = fetch_block[7:0];
    end
  end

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
  logic [BLOCK_W-1:0] ar_block;

  // WALKER ARBITRATION
  // Walkers are served oldest first, starting from the fetcher's request.
  always_comb begin
    probe_slot = fetch_slot;
    probe_any = 1'b0;
    want_slot = fetch_slot;
    want_any = 1'b0;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      logic [SLOT_W-1:0] slot;
      slot = fetch_slot + SLOT_W'(step);
      if ((walker_state[slot] == W_PROBE) & ~slot_emitted[slot] & ~(probe_go & (probe_slot_q == slot))) begin
        probe_slot = slot;
        probe_any = 1'b1;
      end
      if ((walker_state[slot] == W_WANT) & ~slot_emitted[slot] & ~redirect[slot]
          & ~(want_go & ~ar_from_fast & ar_free & ~drain & (want_slot_q == slot))) begin
        want_slot = slot;
        want_any = 1'b1;
      end
    end
  end

  assign probe_go = probe_valid_q & ~tag_to_fetch & (walker_state[probe_slot_q] == W_PROBE);

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_valid_q <= 1'b0;
    end else begin
      probe_valid_q <= probe_any;
    end
    probe_slot_q <= probe_slot;
    probe_block_q <= walker_block[probe_slot];
  end

  // Redirects of the cycle before
  logic [SLOTS-1:0] redirect_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      redirect_q <= '0;
    end else begin
      redirect_q <= redirect;
    end
  end

  // A walker whose list goes on for more than one full block needs no parse
  // result to follow the link, so it asks for the next block in the cycle
  // after the second beat. That holds one block per 15 cycles at a read
  // latency of 12. A walker that the fetcher has just called back takes no
  // fast step, because on a long list it could run more than the cache's 256
  // lines ahead and overwrite lines that the fetcher still needs.
  assign fast_ok = r_beat & r_last & ~r_err & ~walker_beat_err[r_slot] & ~slot_emitted[r_slot]
                 & (walker_rem[r_slot][COUNT_W-1:4] != '0) & ~drain & ~redirect_q[r_slot];

  // The next walker to issue an address is chosen a cycle ahead, like the
  // probe, so the address adder starts from registers.
  assign want_go = want_valid_q & (walker_state[want_slot_q] == W_WANT) & ~slot_emitted[want_slot_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      want_valid_q <= 1'b0;
    end else begin
      want_valid_q <= want_any;
    end
    want_slot_q <= want_slot;
    want_block_q <= walker_block[want_slot];
  end

  assign ar_free = ~m_axi_arvalid | m_axi_arready;
  assign ar_from_fast = fast_ok;
  assign ar_load = ar_free & ~drain & (fast_ok | want_go);
  assign ar_slot = ar_from_fast ? r_slot : want_slot_q;
  assign ar_block = ar_from_fast ? r_link : want_block_q;

  // REDIRECTS
  // A fetcher miss that no read in flight will answer sends the request's own
  // walker back to the missing block. The fetcher takes that block straight
  // from the read data, so a conflict in the cache never stalls it for good.
  // A read whose first beat the fetcher has taken still covers the miss.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic same;
      same = walker_block[slot] == fetch_block;
      covered[slot] = same & ((walker_state[slot] == W_WANT)
                    | (((walker_state[slot] == W_ISSUED) | (walker_state[slot] == W_FILL))
                       & (~walker_first_done[slot] | got_low)));
    end
  end

  always_comb begin
    redirect = '0;
    redirect[fetch_slot] = need;
  end

  // WALKERS
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic mine;
      logic free_state;
      logic loaded;
      mine = r_beat & (r_slot == SLOT_W'(slot));
      loaded = ar_load & ~ar_from_fast & (want_slot_q == SLOT_W'(slot));
      free_state = (walker_state[slot] == W_IDLE) | (walker_state[slot] == W_PROBE)
                 | (walker_state[slot] == W_WANT) | (walker_state[slot] == W_DECIDE);

      if (walker_subtract[slot]) begin
        walker_rem[slot] <= walker_rem[slot] - COUNT_W'(walker_count[slot]);
        walker_subtract[slot] <= 1'b0;
      end

      if (record_q & (record_slot_q == SLOT_W'(slot))) begin
        walker_state[slot] <= arrive_empty ? W_IDLE : W_PROBE;
        walker_block[slot] <= pt_rdata.head;
        walker_rem[slot] <= pt_rdata.count;
        walker_subtract[slot] <= 1'b0;
        walker_err[slot] <= 1'b0;
      end else if (loaded) begin
        walker_state[slot] <= W_ISSUED;
        walker_first_done[slot] <= 1'b0;
        walker_spoiled[slot] <= 1'b0;
        walker_beat_err[slot] <= 1'b0;
      end else if (free_state) begin
        if (redirect[slot]) begin
          walker_state[slot] <= W_WANT;
          walker_block[slot] <= fetch_block;
          walker_rem[slot] <= fetch_rem;
          walker_subtract[slot] <= 1'b0;
        end else if (slot_emitted[slot]) begin
          walker_state[slot] <= W_IDLE;
        end else if (walker_state[slot] == W_PROBE) begin
          if (probe_go & (probe_slot_q == SLOT_W'(slot))) begin
            walker_state[slot] <= tag_hit ? W_IDLE : W_WANT;
          end
        end else if (walker_state[slot] == W_DECIDE) begin
          if (walker_rem[slot] > COUNT_W'(walker_count[slot])) begin
            walker_rem[slot] <= walker_rem[slot] - COUNT_W'(walker_count[slot]);
            walker_state[slot] <= W_PROBE;
          end else begin
            walker_state[slot] <= W_IDLE;
          end
        end
      end else if (walker_state[slot] == W_ISSUED) begin
        if (m_axi_arvalid & m_axi_arready & (m_axi_arid[SLOT_W-1:0] == SLOT_W'(slot))) begin
          walker_state[slot] <= W_FILL;
        end
      end else if (mine & ~r_last) begin
        walker_first_done[slot] <= 1'b1;
        walker_beat_err[slot] <= r_err;
        walker_first_count[slot] <= beat_count;
        walker_carry[slot] <= beat_carry;
      end else if (mine) begin
        walker_block[slot] <= r_link;
        walker_count[slot] <= line_count;
        if (r_err | walker_beat_err[slot]) begin
          walker_state[slot] <= W_IDLE;
          if (~walker_err[slot]) begin
            walker_err[slot] <= 1'b1;
            walker_err_block[slot] <= walker_block[slot];
          end
        end else if (fast_ok & ar_load) begin
          walker_subtract[slot] <= 1'b1;
          walker_state[slot] <= W_ISSUED;
          walker_first_done[slot] <= 1'b0;
          walker_spoiled[slot] <= 1'b0;
          walker_beat_err[slot] <= 1'b0;
        end else if (redirect[slot]) begin
          walker_state[slot] <= W_WANT;
          walker_block[slot] <= fetch_block;
          walker_rem[slot] <= fetch_rem;
        end else if (slot_emitted[slot]) begin
          walker_state[slot] <= W_IDLE;
        end else if (fast_ok) begin
          walker_subtract[slot] <= 1'b1;
          walker_state[slot] <= W_WANT;
        end else begin
          walker_state[slot] <= W_DECIDE;
        end
      end

      // A first-half write by another fill, or a cache clear, spoils a fill
      // that has already written its own first half.
      if (((walker_state[slot] == W_FILL) & walker_first_done[slot] & r_beat & ~r_last
           & (r_slot != SLOT_W'(slot)) & (r_line == walker_block[slot][7:0]))
          | (clear & ((walker_state[slot] == W_FILL) | (walker_state[slot] == W_ISSUED)))) begin
        walker_spoiled[slot] <= 1'b1;
      end

      if (rst) begin
        walker_state[slot] <= W_IDLE;
        walker_subtract[slot] <= 1'b0;
        walker_first_done[slot] <= 1'b0;
        walker_spoiled[slot] <= 1'b0;
        walker_beat_err[slot] <= 1'b0;
        walker_err[slot] <= 1'b0;
      end
    end
  end

  // READ ADDRESS
  logic [SLOT_W-1:0] ar_id_q;

  assign m_axi_arid = 4'(ar_id_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
    end else if (ar_free) begin
      m_axi_arvalid <= ar_load;
    end
    if (ar_load) begin
      m_axi_araddr <= pool_base + ADDR_W'({ar_block, 6'b0});
      ar_id_q <= ar_slot;
    end
  end

  // FETCHER
  // Follows the lists in request order and hands lines to the emitter, from
  // the cache on a hit, or from the request's own read data on a miss.
  logic               start_arriving;
  logic               start_ready;
  logic               start_empty;
  logic [COUNT_W-1:0] start_count;
  logic               fetch_more;
  logic               hit_line;
  logic               chain_miss;      // the chained line is not in the cache
  logic               emit_miss;       // and the emitter would take it now
  logic               nxt_token;
  logic               bypass;          // a line goes straight to the emitter

  assign start_arriving = record_q & (record_slot_q == fetch_slot);
  assign start_ready = slot_used[fetch_slot] & ~slot_fetched[fetch_slot] & (slot_recorded[fetch_slot] | start_arriving);
  assign start_empty = start_arriving ? arrive_empty : slot_empty[fetch_slot];
  assign start_head = start_arriving ? pt_rdata.head : slot_head[fetch_slot];
  assign start_count = start_arriving ? pt_rdata.count : slot_count[fetch_slot];

  assign fetch_issue = tag_to_fetch & ~r_raw & nxt_free;
  assign ram_count = ram_line[32*15+LINK_COUNT_LSB +: 4];
  assign ram_link = ram_line[32*15 +: BLOCK_W];
  assign fetch_more = fetch_rem > COUNT_W'(ram_count);

  assign hit_line = (fetch_state == F_RESULT) & fetch_hit;
  assign chain_miss = (fetch_state == F_CHAIN) & ~chain_hit;
  assign emit_miss = chain_miss & ~cur_valid;
  assign line_out = hit_line | (fetch_state == F_CHAIN);
  assign bypass = line_out & ~cur_valid & out_space;

  // NEXT REQUESTS
  // The two requests behind the fetcher's own, for a start without a cycle
  // in START. A record that arrives in this cycle is used at once.
  logic [SLOT_W-1:0]  next_slot;
  logic               next_arriving;
  logic               next_known;
  logic               next_start;
  logic               next_empty;
  logic [BLOCK_W-1:0] next_head;
  logic [COUNT_W-1:0] next_count;
  logic [SLOT_W-1:0]  after_slot;
  logic               after_arriving;
  logic               after_start;
  logic [BLOCK_W-1:0] after_head;
  logic [COUNT_W-1:0] after_count;

  assign next_slot = fetch_slot + SLOT_W'(1);
  assign next_arriving = record_q & (record_slot_q == next_slot);
  assign next_known = slot_used[next_slot] & ~slot_fetched[next_slot]
                    & ((slot_recorded[next_slot] & ~slot_empty[next_slot]) | next_arriving);
  assign next_start = slot_used[next_slot] & ~slot_fetched[next_slot]
                    & (next_arriving ? ~arrive_empty : slot_recorded[next_slot] & ~slot_empty[next_slot]);
  assign next_empty = slot_used[next_slot] & ~slot_fetched[next_slot]
                    & (next_arriving ? arrive_empty : slot_recorded[next_slot] & slot_empty[next_slot]);
  assign next_head = next_arriving ? pt_rdata.head : slot_head[next_slot];
  assign next_count = next_arriving ? pt_rdata.count : slot_count[next_slot];

  assign after_slot = fetch_slot + SLOT_W'(2);
  assign after_arriving = record_q & (record_slot_q == after_slot);
  assign after_start = slot_used[after_slot] & ~slot_fetched[after_slot]
                     & (after_arriving ? ~arrive_empty : slot_recorded[after_slot] & ~slot_empty[after_slot]);
  assign after_head = after_arriving ? pt_rdata.head : slot_head[after_slot];
  assign after_count = after_arriving ? pt_rdata.count : slot_count[after_slot];

  // CHAINED READS
  // A one-entry line that goes straight to the emitter leaves it free in the
  // next cycle, and the following line is read at once, at the link or at the
  // next request's head. CHAIN checks its tag and drops it on a miss, and
  // RESTORE then takes the fetcher back to that block through LOOK. A
  // chained line that the emitter cannot take at once waits in the next line
  // register, which is always free in CHAIN.
  // A walker that wants or reads a block shows that the chained line would
  // most likely miss, and RESTORE could let its first beat pass before the
  // fetcher waits for it. Such a line goes through LOOK instead.
  logic               single;
  logic [SLOTS-1:0]   quiet;           // walker idle or probing its head
  logic               chain_quiet;
  logic [BLOCK_W-1:0] back_block;
  logic [COUNT_W-1:0] back_rem;
  logic [SLOT_W-1:0]  back_slot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      quiet[slot] = (walker_state[slot] == W_IDLE) | (walker_state[slot] == W_PROBE);
    end
  end

  assign single = ram_count == 4'd1;
  assign chain_quiet = fetch_more ? quiet[fetch_slot] : quiet[next_slot];
  assign chain_issue = line_out & ~cur_valid & out_space & ~r_raw & single & chain_quiet & (fetch_more | next_known);
  assign chain_line = fetch_more ? ram_link[7:0] : next_head[7:0];

  // A request whose record arrives late has its head read in START, as a
  // chained line, whenever the next line register is free by the next cycle.
  assign start_chain = (fetch_state == F_START) & start_ready & ~start_empty & ~r_raw & quiet[fetch_slot] & nxt_free;

  // EMPTY REQUESTS BESIDE A LINE
  // A line that ends its request and goes straight to the emitter leaves the
  // next line register free, so an empty request behind it has its token
  // written there in the same cycle. A chained line that misses writes none.
  logic               beside;
  logic               line_beside;
  logic               token_beside;

  assign beside = bypass & ~fetch_more & next_empty;
  assign line_beside = line_out & beside;
  assign token_beside = line_beside & ~chain_miss;

  // MISSES
  assign waiting = ((fetch_state == F_RESULT) & ~fetch_hit) | (fetch_state == F_WAIT);
  assign capture = waiting & r_beat & (r_slot == fetch_slot) & (walker_block[r_slot] == fetch_block);
  assign capture_low = capture & ~r_last;
  assign capture_high = capture & r_last;
  assign complete_now = waiting & (got_low | capture_low) & (got_high | capture_high);
  assign err_match = waiting & walker_err[fetch_slot] & (walker_err_block[fetch_slot] == fetch_block);
  assign fail_now = err_match | (complete_now & (got_err | (capture & r_err)));
  assign line_now = complete_now & ~fail_now;
  assign need = waiting & ~complete_now & ~err_match & ~covered[fetch_slot];

  // FETCHER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state <= F_START;
      fetch_slot <= '0;
      got_low <= 1'b0;
      got_high <= 1'b0;
      got_err <= 1'b0;
    end else begin
      case (fetch_state)
        F_START: begin
          if (start_ready & ~start_empty) begin
            fetch_block <= start_head;
            fetch_rem <= start_count;
            fetch_state <= start_chain ? F_CHAIN : F_LOOK;
          end else if (start_ready & nxt_free) begin
            fetch_slot <= next_slot;
            if (next_start) begin
              fetch_block <= next_head;
              fetch_rem <= next_count;
              fetch_state <= F_LOOK;
            end
          end
        end
        F_LOOK: begin
          if (fetch_issue) begin
            fetch_hit <= tag_hit;
            fetch_state <= F_RESULT;
          end
        end
        F_DECIDE: begin
          fetch_block <= fetch_link;
          fetch_rem <= fetch_rem - COUNT_W'(fetch_count);
          if (fetch_rem > COUNT_W'(fetch_count)) begin
            fetch_state <= F_LOOK;
          end else begin
            fetch_slot <= next_slot;
            fetch_state <= F_START;
          end
        end
        F_RESTORE: begin
          fetch_block <= back_block;
          fetch_rem <= back_rem;
          fetch_slot <= back_slot;
          fetch_state <= F_LOOK;
        end
        default: begin
          if (line_out) begin
            fetch_block <= ram_link;
            fetch_rem <= fetch_rem - COUNT_W'(ram_count);
            if (fetch_more) begin
              fetch_state <= chain_issue ? F_CHAIN : F_LOOK;
            end else if (next_start) begin
              fetch_slot <= next_slot;
              fetch_block <= next_head;
              fetch_rem <= next_count;
              fetch_state <= chain_issue ? F_CHAIN : F_LOOK;
            end else if (beside) begin
              fetch_slot <= after_slot;
              if (after_start) begin
                fetch_block <= after_head;
                fetch_rem <= after_count;
                fetch_state <= F_LOOK;
              end else begin
                fetch_state <= F_START;
              end
            end else begin
              fetch_slot <= next_slot;
              fetch_state <= F_START;
            end

            // A chained line moves the fetcher on before its tag check ends,
            // and a miss only sends it to RESTORE.
            if (chain_miss) begin
              fetch_state <= F_RESTORE;
            end
          end else if (fail_now) begin
            fetch_slot <= next_slot;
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
    if (fetch_state == F_CHAIN) begin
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

  assign nxt_take = nxt_valid & ~cur_valid & out_space;
  assign nxt_free = ~nxt_valid | nxt_take;
  assign token_now = ((fetch_state == F_START) & start_ready & start_empty & nxt_free) | fail_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      nxt_valid <= 1'b0;
    end else if (token_now | line_now | (line_out & ~bypass & ~chain_miss) | token_beside) begin
      nxt_valid <= 1'b1;
    end else if (nxt_take) begin
      nxt_valid <= 1'b0;
    end
    if (token_now | line_now | (line_out & ~bypass) | line_beside) begin
      nxt_token <= token_now | line_beside;
      nxt_rem <= fetch_rem;
      nxt_tile <= line_beside ? slot_tile[next_slot] : slot_tile[fetch_slot];
      nxt_slot <= line_beside ? next_slot : fetch_slot;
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
  logic               go;
  logic               pad;
  logic               push;
  logic               last;
  logic [LINE_W-33:0] shifted;
  logic [TILE_W-1:0]    push_tile;
  logic [MESHLET_W-1:0] push_meshlet;
  logic [MASK_W-1:0]    push_mask;

  always_comb begin
    if (cur_valid) begin
      row = {32'b0, cur_row};
      row_rem = cur_rem;
      row_tile = cur_tile;
      row_slot = cur_slot;
      row_token = 1'b0;
      row_valid = 1'b1;
    end else if (nxt_valid) begin
      row = nxt_row;
      row_rem = nxt_rem;
      row_tile = nxt_tile;
      row_slot = nxt_slot;
      row_token = nxt_token;
      row_valid = 1'b1;
    end else begin
      row = ram_line[LINE_W-1:0];
      row_rem = fetch_rem;
      row_tile = slot_tile[fetch_slot];
      row_slot = fetch_slot;
      row_token = 1'b0;
      row_valid = line_out;
    end
  end

  assign kind = row[31:30];
  assign next_kind = kind[1] ? row[127:126] : row[63:62];
  assign shifted = kind[1] ? {64'b0, row[LINE_W-1:96]} : row[LINE_W-1:32];
  assign go = out_space & row_valid & ~emit_miss;
  assign pad = ~row_token & (kind == KIND_PAD);
  assign push = go & ~pad;
  assign last = row_token | (row_rem == COUNT_W'(1));

  assign push_tile = row_tile;
  assign push_meshlet = row_token ? '0 : row[MESHLET_W-1:0];
  assign push_mask = row_token ? '0 : (kind[1] ? row[95:32] : '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (go) begin
      cur_valid <= push & ~last & (next_kind != KIND_PAD);
    end
    if (go) begin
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

  assign out_space = ~second_valid;
  assign out_valid = first_valid & ~drain;
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= second_valid | push | (first_valid & ~pop);
      second_valid <= (second_valid & ~pop) | (push & first_valid & ~pop);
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
    if (push & first_valid & ~pop) begin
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
  // that still probes a cached head owes none, and its slot retires with the
  // last output too. The emitted flag then stays set until the slot is taken
  // again, which keeps that walker out of the probe and address choices.
  logic [SLOTS-1:0] retire;
  logic [SLOTS-1:0] finish;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      finish[slot] = push & last & (row_slot == SLOT_W'(slot));
      retire[slot] = (slot_used[slot] & slot_emitted[slot] & (walker_state[slot] != W_ISSUED)
                      & (walker_state[slot] != W_FILL))
                   | (finish[slot] & ((walker_state[slot] == W_IDLE) | (walker_state[slot] == W_PROBE)));
    end
  end

  // The ready is registered from the next state of the slots, because the
  // replay request port has little time left after its input delay.
  logic [SLOTS-1:0]  used_next;
  logic [SLOT_W-1:0] alloc_next;

  always_comb begin
    used_next = slot_used & ~retire;
    alloc_next = alloc_slot;
    if (accept) begin
      used_next[alloc_slot] = 1'b1;
      alloc_next = alloc_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_free_q <= 1'b0;
    end else begin
      alloc_free_q <= ~used_next[alloc_next];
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
      if (((fetch_state == F_START) & start_ready & start_empty & nxt_free) | fail_now
          | (line_out & ~fetch_more)
          | ((fetch_state == F_DECIDE) & ~(fetch_rem > COUNT_W'(fetch_count)))) begin
        slot_fetched[fetch_slot] <= 1'b1;
      end
      if (token_beside) begin
        slot_fetched[next_slot] <= 1'b1;
      end
      if (fetch_state == F_RESTORE) begin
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

  assign unused_fields = ^{pt_rdata.flags, pt_rdata.tail, ram_line[32*15+BLOCK_W +: 8], row[29:MESHLET_W]};

  // STATUS
  always_comb begin
    outstanding = m_axi_arvalid;
    for (int slot = 0; slot < SLOTS; slot++) begin
      outstanding = outstanding | (walker_state[slot] == W_FILL);
    end
  end

  assign busy = (|slot_used) | first_valid | second_valid;

endmodule
