// Creede-TCM self-checking top-level testbench
`timescale 1ns/1ps

module creede_tcm_tb;

  // Must match the design's default buffer depth
  localparam int DMA_DEPTH = 12;
  localparam int MEM_BYTES = 16384;
  localparam int MAX_ERRORS = 25;
  localparam real RING_HALF = 25.0;
  localparam real EARLY = 0.1;

  // Ring edges are offset so that they never meet a core edge at the base period
  localparam real RING_PHASE = 1.3;

  localparam int FIXED = 0;
  localparam int INCR = 1;
  localparam int WRAP = 2;

  localparam int STRB_FULL = 0;
  localparam int STRB_NARROW = 1;
  localparam int STRB_RANDOM = 2;

  // Conflict packets
  localparam int ALONE = 0;
  localparam int FOUR_WAY = 1;
  localparam int JOINT = 2;

  // A packet as it stands on the slot ports
  class slot_packet;
    int unsigned  id = 0;
    logic [3:0]   valid = '0;
    logic [3:0]   write = '0;
    logic [7:0]   size = '0;
    logic [3:0]   sgn = '0;
    logic [55:0]  addr = '0;
    logic [127:0] wdata = '0;

    function void scramble();
      write = 4'($urandom);
      size = 8'($urandom);
      sgn = 4'($urandom);
      addr = {24'($urandom), $urandom};
      wdata = {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function void set_slot(int s, bit wr, int sz, bit sg, int a, logic [31:0] data);
      valid[s] = 1'b1;
      write[s] = wr;
      size[2*s +: 2] = 2'(sz);
      sgn[s] = sg;
      addr[14*s +: 14] = 14'(a);
      wdata[32*s +: 32] = data;
    endfunction
  endclass

  typedef struct packed {
    logic [3:0]  id;
    logic [13:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
  } burst_t;

  typedef struct packed {
    logic        shift;
    logic        capture;
    logic        update;
    logic        din;
    logic        collect;
    logic        cnt_known;
    logic [63:0] cnt;
    logic        fresh_known;
    logic        fresh;
  } ring_cmd_t;

  // Ports
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [3:0]   slot_valid = '0;
  logic [3:0]   slot_write = '0;
  logic [7:0]   slot_size = '0;
  logic [3:0]   slot_signed = '0;
  logic [55:0]  slot_addr = '0;
  logic [127:0] slot_wdata = '0;
  logic [3:0]   load_valid;
  logic [127:0] load_data;
  logic         stall;
  logic [3:0]   axi_awid = '0;
  logic [13:0]  axi_awaddr = '0;
  logic [7:0]   axi_awlen = '0;
  logic [2:0]   axi_awsize = '0;
  logic [1:0]   axi_awburst = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [63:0]  axi_wdata = '0;
  logic [7:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [3:0]   axi_arid = '0;
  logic [13:0]  axi_araddr = '0;
  logic [7:0]   axi_arlen = '0;
  logic [2:0]   axi_arsize = '0;
  logic [1:0]   axi_arburst = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [63:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  creede_tcm dut (.*);

  // Run control
  string test_name = "";
  int unsigned seed = 1;
  real period = 7.8125;
  real half = 3.90625;
  bit started = 1'b0;
  int errors = 0;
  bit quiet_inputs = 1'b0;
  bit trace = 1'b0;
  realtime watchdog_ns = 1_500_000.0;

  // Core clock and cycle count
  int cycle = 0;
  int core_edges = 0;
  realtime core_edge_time = 0.0;
  bit core_clock_run = 1'b1;

  // Reset state seen by the bench. The core keeps running for two edges
  // after rst_core_n falls and its registers clear at the third.
  bit core_in_reset = 1'b1;
  bit core_reset_lead = 1'b0;
  int core_fall_edge = 0;
  bit core_recovering = 1'b0;
  int core_release_edge = 0;
  int recovery_cycles = 0;
  int recovery_end_cycle = 0;
  bit abort = 1'b0;
  string wait_what = "";
  realtime wait_since = 0.0;
  realtime wait_limit = 0.0;
  bit wait_active = 1'b0;
  bit ring_in_reset = 1'b1;
  int ring_edges = 0;
  int ring_release_edge = 0;

  // Memory model
  logic [7:0] mem [MEM_BYTES];
  bit         known [MEM_BYTES];
  int         pend [MEM_BYTES];
  bit         race [MEM_BYTES];
  int         rd_cover [MEM_BYTES/8];

  // Bank enables in force at the core, with changes still crossing
  logic [15:0] en_model = 16'hFFFF;
  logic [15:0] en_uncertain = 16'h0000;
  logic [15:0] chg_new [$];
  int          chg_ref [$];
  int          chg_old [$];
  int          chg_min [$];

  // Core port
  slot_packet     core_q [$];
  slot_packet  presented;
  bit          presented_open = 1'b0;
  int          pkt_serial = 0;
  bit          gen_workload = 1'b0;
  bit          gen_conflicts = 1'b0;
  int          conflict_serial = 0;

  bit          held_valid = 1'b0;
  slot_packet  held_pkt;
  int          held_k = 0;
  int          held_kcore = 0;
  bit          held_exact = 1'b0;
  bit          held_doomed = 1'b0;
  int          held_pos [8];
  logic [15:0] held_en = '0;
  logic [15:0] held_unc = '0;
  logic [127:0] held_exp = '0;
  logic [127:0] held_mask = '0;
  logic [3:0]  held_loads = '0;
  int          held_refused [4];

  logic [3:0]   exp_lv [int];
  logic [127:0] exp_ld [int];
  logic [127:0] exp_lm [int];
  int           exp_id [int];
  logic [127:0] last_load_data = '0;

  int           pkt_taken [int];
  int           pkt_left [int];
  int           pkt_k [int];
  logic [127:0] pkt_data [int];
  bit           stall_log [int];

  // Conflict counters as the core should hold them
  logic [15:0] cnt_model [4];
  bit          cnt_exact = 1'b1;
  realtime     cnt_change_time = 0.0;

  // Recent core edge times and counter values, for the age of a snapshot.
  // A count entry holds from its core edge on.
  localparam int HISTORY = 4096;
  realtime     edge_times [$];
  int          edge_times_first = 1;
  int          count_edges [$];
  logic [63:0] count_values [$];

  // AXI master
  int      axi_outstanding = 0;
  int      aw_rate = 100;
  int      w_rate = 100;
  int      ar_rate = 100;
  int      bready_rate = 100;
  int      rready_rate = 100;
  bit      aw_shown = 1'b0;
  bit      w_shown = 1'b0;
  bit      ar_shown = 1'b0;
  bit      b_wait = 1'b0;
  logic [3:0] b_wait_id = '0;
  bit      r_wait = 1'b0;
  logic [69:0] r_wait_word = '0;
  int      aw_hs_count = 0;
  int      w_hs_total = 0;
  int      w_hs_last = 0;

  int          wt_count = 0;
  burst_t      wt_a [int];
  int          wt_base [int];
  int          wt_wcount [int];
  int          wt_aw_at [int];
  int          wt_bvis [int];
  int          wt_bcycle [int];
  int          wt_read [int];
  bit          wt_applied [int];
  bit          wt_follow [int];
  logic [15:0] wt_en [int];
  logic [15:0] wt_unc [int];
  int          wb_count = 0;
  logic [63:0] wb_data [int];
  logic [7:0]  wb_strb [int];
  int          wb_dw [int];
  int          wb_owner [int];
  int          wb_at [int];
  int          wb_hs [int];
  int          aw_q [$];
  int          w_q [$];
  int          wr_out [$];

  int          rt_count = 0;
  burst_t      rt_a [int];
  int          rt_at [int];
  int          rt_rx [int];
  int          rt_base [int];
  int          rt_done [int];
  logic [15:0] rt_en [int];
  logic [15:0] rt_unc [int];
  int          rx_count = 0;
  logic [63:0] rx_data [int];
  logic [63:0] rx_mask [int];
  int          rx_dw [int];
  int          rx_cycle [int];
  int          ar_q [$];
  int          rd_out [$];

  // Workload measurement
  bit      measuring = 1'b0;
  int      win_cycles = 0;
  int      win_slots = 0;
  int      win_dma = 0;
  int      win_stalls = 0;
  int      stream_first = 0;

  // Ring master and segment model
  ring_cmd_t   ring_q [$];
  bit          ring_active = 1'b0;
  logic [80:0] seg_model = '0;
  logic [80:0] seg_known = '1;
  logic [15:0] held_model = 16'hFFFF;
  bit          ring_got [$];
  realtime     last_capture_time = 0.0;
  int          last_capture_edge = 0;
  int          last_capture_core_edges = 0;
  realtime     ring_edge_time = 0.0;
  int          ring_command_lag = 3;
  realtime     ring_slip = 0.0;
  bit          ring_req = 1'b0;
  ring_cmd_t   ring_req_capture = '0;
  bit          ring_req_write = 1'b0;
  logic [80:0] ring_req_bits = '0;
  bit          ring_req_update = 1'b0;
  logic [80:0] ring_result = '0;

  // Clock-gate windows. The gate probe bench reads them: no clock gate but the
  // snapshot handshake's may pulse while gates_idle is set, and no bank macro
  // clock while banks_shut is set.
  bit gates_idle = 1'b0;
  bit banks_shut = 1'b0;

  // Random traffic shaping
  int hot_word [6];
  int hot_bank = 0;
  int special_all [$];
  int special_low [$];

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string msg);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, msg);
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // ------------------------------------------------------------------
  // Memory model

  function automatic int size_bytes(logic [1:0] size);
    return (size == 2'd0) ? 1 : (size == 2'd1) ? 2 : 4;
  endfunction

  function automatic int bank_of(int addr);
    return (addr >> 2) & 15;
  endfunction

  function automatic void read_byte(int addr, output logic [7:0] value, output bit ok);
    int bank = bank_of(addr);
    if (en_uncertain[bank]) begin
      value = 8'h00;
      ok = 1'b0;
    end else if (!en_model[bank]) begin
      value = 8'h00;
      ok = 1'b1;
    end else begin
      value = mem[addr];
      ok = known[addr] && (pend[addr] == 0);
    end
  endfunction

  function automatic void dirty_reads(int addr);
    foreach (rd_out[q]) begin
      int h = rd_out[q];
      for (int n = rt_rx[h]; n <= int'(rt_a[h].len); n++) begin
        int idx = rt_base[h] + n;
        if (rx_dw[idx] == (addr >> 3)) begin
          logic [63:0] m = rx_mask[idx];
          m[8*(addr & 7) +: 8] = 8'h00;
          rx_mask[idx] = m;
        end
      end
    end
  endfunction

  function automatic void write_byte_core(int addr, logic [7:0] value);
    int bank = bank_of(addr);
    if (!en_uncertain[bank] && !en_model[bank])
      return;
    mem[addr] = value;
    if (en_uncertain[bank] || pend[addr] != 0) begin
      known[addr] = 1'b0;
      if (pend[addr] != 0)
        race[addr] = 1'b1;
    end else begin
      known[addr] = 1'b1;
    end
    if (rd_cover[addr >> 3] != 0)
      dirty_reads(addr);
  endfunction

  function automatic void set_word(int word, logic [31:0] value);
    for (int i = 0; i < 4; i++) begin
      mem[word*4 + i] = value[8*i +: 8];
      known[word*4 + i] = 1'b1;
      race[word*4 + i] = 1'b0;
    end
  endfunction

  function automatic void model_load(int addr, logic [1:0] size, logic sgn,
                                     output logic [31:0] value, output logic [31:0] mask);
    int n = size_bytes(size);
    logic [7:0] v;
    bit ok;
    value = '0;
    mask = '0;
    for (int i = 0; i < n; i++) begin
      read_byte((addr + i) & (MEM_BYTES - 1), v, ok);
      value[8*i +: 8] = v;
      mask[8*i +: 8] = ok ? 8'hFF : 8'h00;
    end
    for (int i = 8*n; i < 32; i++) begin
      value[i] = sgn ? value[8*n - 1] : 1'b0;
      mask[i] = sgn ? mask[8*n - 1] : 1'b1;
    end
  endfunction

  // ------------------------------------------------------------------
  // Enable changes crossing to the core

  // Cycles count from the first core edge after the change. The old value
  // holds through cycle old_cycles and the new one is in force from cycle
  // min_cycles. A ring edge within 50 ps of a core edge widens both by one.
  // While clk_core is stopped the next edge is the restart, which the tests
  // keep clear of ring edges.
  function automatic void en_change_push(logic [15:0] value, int old_cycles, int min_cycles);
    realtime since = $realtime - core_edge_time;
    realtime ahead = core_edge_time + period - $realtime;
    int margin = (since < 0.05 || (core_clock_run && ahead < 0.05)) ? 1 : 0;
    chg_new.push_back(value);
    chg_ref.push_back(core_edges);
    chg_old.push_back(old_cycles - margin);
    chg_min.push_back(min_cycles + margin);
  endfunction

  // The grant cycle that follows this sample starts at core edge core_edges + 1
  function automatic void en_changes_update();
    logic [15:0] base;
    int last_moving = -1;
    while (chg_new.size() != 0 && (core_edges + 1 - chg_ref[0]) >= chg_min[0]) begin
      en_model = chg_new.pop_front();
      void'(chg_ref.pop_front());
      void'(chg_old.pop_front());
      void'(chg_min.pop_front());
    end

    // A change past its old window makes every earlier change uncertain too
    foreach (chg_new[i])
      if ((core_edges + 1 - chg_ref[i]) > chg_old[i])
        last_moving = i;
    base = en_model;
    en_uncertain = '0;
    for (int i = 0; i <= last_moving; i++) begin
      en_uncertain |= base ^ chg_new[i];
      base = chg_new[i];
    end
  endfunction

  function automatic void en_changes_clear();
    chg_new.delete();
    chg_ref.delete();
    chg_old.delete();
    chg_min.delete();
    en_uncertain = '0;
  endfunction

  // ------------------------------------------------------------------
  // Packets

  function automatic slot_packet idle_packet();
    slot_packet p = new;
    if (!quiet_inputs)
      p.scramble();
    return p;
  endfunction

  function automatic slot_packet with_slot(slot_packet p, int s, bit wr, int size, bit sgn, int addr,
                                        logic [31:0] data);
    p.set_slot(s, wr, size, sgn, addr, data);
    return p;
  endfunction

  function automatic int push(slot_packet p);
    pkt_serial++;
    p.id = pkt_serial;
    core_q.push_back(p);
    return pkt_serial;
  endfunction

  // A doomed packet is arbitrated only after the bank clock gates have closed
  function automatic void take_packet(slot_packet p, bit doomed);
    logic [7:0] used;
    int lbank [8];
    int count [16];
    int pos [8];
    int kcore;
    used = '0;
    kcore = 0;
    for (int b = 0; b < 16; b++)
      count[b] = 0;
    for (int l = 0; l < 8; l++) begin
      lbank[l] = 0;
      pos[l] = 0;
    end

    // Lanes and their place in each bank's queue
    for (int s = 0; s < 4; s++) begin
      if (p.valid[s]) begin
        int a = int'(p.addr[14*s +: 14]);
        int n = size_bytes(p.size[2*s +: 2]);
        int w = a >> 2;
        used[2*s] = 1'b1;
        lbank[2*s] = w & 15;
        if ((a & 3) + n > 4) begin
          used[2*s + 1] = 1'b1;
          lbank[2*s + 1] = (w + 1) & 15;
        end
      end
    end
    for (int l = 0; l < 8; l++) begin
      if (used[l]) begin
        pos[l] = count[lbank[l]];
        count[lbank[l]]++;
        if (pos[l] > kcore)
          kcore = pos[l];
      end
    end
    for (int s = 0; s < 4; s++)
      held_refused[s] = (pos[2*s] > pos[2*s + 1]) ? pos[2*s] : pos[2*s + 1];
    for (int l = 0; l < 8; l++)
      held_pos[l] = pos[l];

    // Data in slot order
    held_exp = '0;
    held_mask = '0;
    held_loads = '0;
    for (int s = 0; s < 4; s++) begin
      if (p.valid[s]) begin
        int a = int'(p.addr[14*s +: 14]);
        logic [1:0] sz = p.size[2*s +: 2];
        if (p.write[s]) begin
          if (!doomed)
            for (int i = 0; i < size_bytes(sz); i++)
              write_byte_core((a + i) & (MEM_BYTES - 1), p.wdata[32*s + 8*i +: 8]);
        end else begin
          logic [31:0] v;
          logic [31:0] m;
          model_load(a, sz, p.sgn[s], v, m);
          held_exp[32*s +: 32] = v;
          held_mask[32*s +: 32] = m;
          held_loads[s] = 1'b1;
        end
      end
    end

    held_valid = 1'b1;
    held_doomed = doomed;
    held_pkt = p;
    held_k = 0;
    held_kcore = kcore;
    held_exact = (axi_outstanding == 0);
    held_en = en_model;
    held_unc = en_uncertain;
    if (p.id != 0)
      pkt_taken[p.id] = cycle;
  endfunction

  // Banks whose enable moved while the packet was held make its bytes uncertain
  function automatic void finish_packet();
    logic [15:0] moved = held_unc | (held_en ^ en_model);
    if (moved != 0) begin
      for (int s = 0; s < 4; s++) begin
        if (held_pkt.valid[s]) begin
          int a = int'(held_pkt.addr[14*s +: 14]);
          int n = size_bytes(held_pkt.size[2*s +: 2]);
          for (int i = 0; i < n; i++) begin
            int b = (a + i) & (MEM_BYTES - 1);
            if (moved[bank_of(b)]) begin
              if (held_pkt.write[s])
                known[b] = 1'b0;
              else
                held_mask[32*s + 8*i +: 8] = 8'h00;
            end
          end
          if (!held_pkt.write[s] && held_pkt.sgn[s] && n < 4)
            for (int i = 8*n; i < 32; i++)
              held_mask[32*s + i] = held_mask[32*s + 8*n - 1];
        end
      end
    end

    if (held_loads != 0) begin
      exp_lv[cycle + 4] = held_loads;
      exp_ld[cycle + 4] = held_exp;
      exp_lm[cycle + 4] = held_mask;
      exp_id[cycle + 4] = int'(held_pkt.id);
    end
    if (held_pkt.id != 0)
      pkt_k[held_pkt.id] = held_k;

    if (held_pkt.valid != 0) begin
      if (!held_exact)
        cnt_exact = 1'b0;
      else
        for (int s = 0; s < 4; s++)
          cnt_model[s] += 16'(held_refused[s]);
      if (held_k != 0 || !held_exact) begin
        cnt_change_time = $realtime;
        log_counts();
      end
    end
    held_valid = 1'b0;
  endfunction

  // Store bytes of the held packet whose lanes are not granted by arbitration
  // cycle first_lost become unknown. With DMA traffic every lane may be late.
  function automatic void lose_stores(int first_lost);
    if (!held_valid || held_doomed)
      return;
    for (int s = 0; s < 4; s++)
      if (held_pkt.valid[s] && held_pkt.write[s]) begin
        int a = int'(held_pkt.addr[14*s +: 14]);
        for (int i = 0; i < size_bytes(held_pkt.size[2*s +: 2]); i++) begin
          int lane = 2*s + (((a & 3) + i >= 4) ? 1 : 0);
          if (!held_exact || held_pos[lane] >= first_lost)
            known[(a + i) & (MEM_BYTES - 1)] = 1'b0;
        end
      end
  endfunction

  function automatic void drop_held();
    if (!held_valid)
      return;
    lose_stores(0);
    held_valid = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // AXI bursts

  function automatic int beat_addr(burst_t t, int n);
    int sz = (t.size > 3) ? 3 : int'(t.size);
    int nb = 1 << sz;
    int kind = int'(t.burst);
    int len = int'(t.len);
    if (kind == 3)
      kind = INCR;
    if (kind == WRAP && !(len == 1 || len == 3 || len == 7 || len == 15))
      kind = INCR;
    if (kind == FIXED)
      return int'(t.addr);
    if (kind == INCR)
      return (n == 0) ? int'(t.addr) : (((int'(t.addr) & ~(nb - 1)) + n*nb) & (MEM_BYTES - 1));
    begin
      int total = nb * (len + 1);
      int lower = (int'(t.addr) / total) * total;
      return lower + ((int'(t.addr) - lower + n*nb) % total);
    end
  endfunction

  function automatic logic [7:0] narrow_strobe(burst_t t, int n);
    int sz = (t.size > 3) ? 3 : int'(t.size);
    int nb = 1 << sz;
    int a = beat_addr(t, n);
    int first = a & 7;
    int last = ((a & ~(nb - 1)) & 7) + nb - 1;
    logic [7:0] s = '0;
    for (int i = first; i <= last; i++)
      s[i] = 1'b1;
    return s;
  endfunction

  function automatic int axi_write(int id, int addr, int len, int size, int burst, int strb_mode,
                                   int aw_at, int w_at);
    int h = wt_count;
    burst_t t;
    wt_count++;
    t.id = 4'(id);
    t.addr = 14'(addr);
    t.len = 8'(len);
    t.size = 3'(size);
    t.burst = 2'(burst);
    wt_a[h] = t;
    wt_base[h] = wb_count;
    wt_wcount[h] = 0;
    wt_aw_at[h] = aw_at;
    wt_bvis[h] = -1;
    wt_bcycle[h] = -1;
    wt_applied[h] = 1'b0;
    wt_follow[h] = 1'b0;
    wt_en[h] = en_model;
    wt_unc[h] = en_uncertain;
    for (int n = 0; n <= len; n++) begin
      int dw = beat_addr(t, n) >> 3;
      logic [7:0] strb;
      case (strb_mode)
        STRB_FULL: strb = 8'hFF;
        STRB_NARROW: strb = narrow_strobe(t, n);
        default: strb = 8'($urandom);
      endcase
      wb_data[wb_count] = {$urandom, $urandom};
      wb_strb[wb_count] = strb;
      wb_dw[wb_count] = dw;
      wb_owner[wb_count] = h;
      wb_at[wb_count] = w_at;
      wb_hs[wb_count] = -1;
      // Reads already accepted may see these bytes old or new
      for (int i = 0; i < 8; i++)
        if (strb[i]) begin
          pend[dw*8 + i]++;
          if (rd_cover[dw] != 0)
            dirty_reads(dw*8 + i);
        end
      w_q.push_back(wb_count);
      wb_count++;
    end
    aw_q.push_back(h);
    axi_outstanding++;
    return h;
  endfunction

  function automatic int axi_read(int id, int addr, int len, int size, int burst, int ar_at);
    int h = rt_count;
    burst_t t;
    rt_count++;
    t.id = 4'(id);
    t.addr = 14'(addr);
    t.len = 8'(len);
    t.size = 3'(size);
    t.burst = 2'(burst);
    rt_a[h] = t;
    rt_at[h] = ar_at;
    rt_rx[h] = 0;
    rt_base[h] = rx_count;
    rt_done[h] = -1;
    rx_count += len + 1;
    ar_q.push_back(h);
    axi_outstanding++;
    return h;
  endfunction

  function automatic void accept_read(int h);
    burst_t t = rt_a[h];
    rt_en[h] = en_model;
    rt_unc[h] = en_uncertain;
    for (int n = 0; n <= int'(t.len); n++) begin
      int idx = rt_base[h] + n;
      int dw = beat_addr(t, n) >> 3;
      logic [63:0] d = '0;
      logic [63:0] m = '0;
      for (int i = 0; i < 8; i++) begin
        logic [7:0] v;
        bit ok;
        read_byte(dw*8 + i, v, ok);
        d[8*i +: 8] = v;
        m[8*i +: 8] = ok ? 8'hFF : 8'h00;
      end
      rx_data[idx] = d;
      rx_mask[idx] = m;
      rx_dw[idx] = dw;
      rx_cycle[idx] = -1;
      rd_cover[dw]++;
    end
    rd_out.push_back(h);
  endfunction

  function automatic void apply_write(int h);
    for (int n = 0; n <= int'(wt_a[h].len); n++) begin
      int bi = wt_base[h] + n;
      for (int i = 0; i < 8; i++) begin
        if (wb_strb[bi][i]) begin
          int a = wb_dw[bi]*8 + i;
          int b = bank_of(a);
          pend[a]--;
          if (wt_unc[h][b] || en_uncertain[b] || wt_en[h][b] != en_model[b]) begin
            mem[a] = wb_data[bi][8*i +: 8];
            known[a] = 1'b0;
          end else if (en_model[b]) begin
            mem[a] = wb_data[bi][8*i +: 8];
            known[a] = !race[a];
          end
          if (pend[a] == 0)
            race[a] = 1'b0;
          if (rd_cover[a >> 3] != 0)
            dirty_reads(a);
        end
      end
    end
    wt_applied[h] = 1'b1;
  endfunction

  // The AXI master is reset with the core, so all bursts in flight are lost
  function automatic void axi_drop_all();
    int hs [$];
    foreach (aw_q[i]) hs.push_back(aw_q[i]);
    foreach (wr_out[i]) hs.push_back(wr_out[i]);
    foreach (hs[q]) begin
      int h = hs[q];
      if (!wt_applied[h])
        for (int n = 0; n <= int'(wt_a[h].len); n++) begin
          int bi = wt_base[h] + n;
          for (int i = 0; i < 8; i++)
            if (wb_strb[bi][i]) begin
              int a = wb_dw[bi]*8 + i;
              pend[a]--;
              known[a] = 1'b0;
              if (pend[a] == 0)
                race[a] = 1'b0;
            end
        end
    end
    foreach (rd_out[q]) begin
      int h = rd_out[q];
      for (int n = rt_rx[h]; n <= int'(rt_a[h].len); n++)
        rd_cover[rx_dw[rt_base[h] + n]]--;
    end
    aw_q.delete();
    w_q.delete();
    wr_out.delete();
    ar_q.delete();
    rd_out.delete();
    axi_outstanding = 0;
    aw_shown = 1'b0;
    w_shown = 1'b0;
    ar_shown = 1'b0;
    b_wait = 1'b0;
    r_wait = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Workload packets follow the DMA stream half a row away from its banks

  function automatic slot_packet workload_packet();
    slot_packet p = idle_packet();
    int beat = w_hs_total - stream_first - 1 + (cycle - 1 - w_hs_last);
    int pair = (w_hs_total == stream_first) ? 7 : ((beat + 8*64) & 7);
    int banks [4];
    banks[0] = 2*((pair + 3) & 7);
    banks[1] = banks[0] + 1;
    banks[2] = 2*((pair + 4) & 7);
    banks[3] = banks[2] + 1;
    for (int s = 0; s < 4; s++) begin
      int bank = banks[(s + cycle) & 3];
      int size = $urandom_range(2);
      int offset = (size == 0) ? $urandom_range(3) : (size == 1) ? $urandom_range(2) : 0;
      int addr = ($urandom_range(127) << 6) | (bank << 2) | offset;
      p = with_slot(p, s, chance(50), size, chance(50), addr, $urandom);
    end
    return p;
  endfunction

  // Four loads of one bank, so slots 1 to 3 lose 1, 2 and 3 cycles a packet
  function automatic slot_packet four_load_packet();
    slot_packet p = idle_packet();
    for (int s = 0; s < 4; s++)
      p = with_slot(p, s, 0, 2, 0, ((4*conflict_serial + s) & 63)*64 + (conflict_serial & 15)*4, 0);
    conflict_serial++;
    return p;
  endfunction

  // ------------------------------------------------------------------
  // Core cycle: drive at the falling edge, sample just before the rising edge

  function automatic void core_drive();
    if (core_in_reset) begin
      presented = idle_packet();
      presented_open = 1'b0;
    end else if (!presented_open || presented.valid == 0) begin
      if (core_q.size() != 0)
        presented = core_q.pop_front();
      else if (gen_workload)
        presented = workload_packet();
      else if (gen_conflicts)
        presented = four_load_packet();
      else
        presented = idle_packet();
      presented_open = 1'b1;
    end
    slot_valid = presented.valid;
    slot_write = presented.write;
    slot_size = presented.size;
    slot_signed = presented.sgn;
    slot_addr = presented.addr;
    slot_wdata = presented.wdata;

    if (core_in_reset) begin
      aw_shown = 1'b0;
      w_shown = 1'b0;
      ar_shown = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      return;
    end

    if (!aw_shown && aw_q.size() != 0 && cycle >= wt_aw_at[aw_q[0]] && chance(aw_rate))
      aw_shown = 1'b1;
    if (aw_shown) begin
      burst_t t = wt_a[aw_q[0]];
      axi_awid = t.id;
      axi_awaddr = t.addr;
      axi_awlen = t.len;
      axi_awsize = t.size;
      axi_awburst = t.burst;
    end else if (!quiet_inputs) begin
      {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} = 31'($urandom);
    end
    axi_awvalid = aw_shown;

    if (!w_shown && w_q.size() != 0 && cycle >= wb_at[w_q[0]] && chance(w_rate))
      w_shown = 1'b1;
    if (w_shown) begin
      axi_wdata = wb_data[w_q[0]];
      axi_wstrb = wb_strb[w_q[0]];
    end else if (!quiet_inputs) begin
      axi_wdata = {$urandom, $urandom};
      axi_wstrb = 8'($urandom);
    end
    axi_wvalid = w_shown;

    if (!ar_shown && ar_q.size() != 0 && cycle >= rt_at[ar_q[0]] && chance(ar_rate))
      ar_shown = 1'b1;
    if (ar_shown) begin
      burst_t t = rt_a[ar_q[0]];
      axi_arid = t.id;
      axi_araddr = t.addr;
      axi_arlen = t.len;
      axi_arsize = t.size;
      axi_arburst = t.burst;
    end else if (!quiet_inputs) begin
      {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} = 31'($urandom);
    end
    axi_arvalid = ar_shown;

    axi_bready = chance(bready_rate);
    axi_rready = chance(rready_rate);
  endfunction

  function automatic void check_load_port();
    logic [3:0] lv_exp = exp_lv.exists(cycle) ? exp_lv[cycle] : 4'h0;
    if (load_valid != lv_exp)
      fail($sformatf("load_valid %b, expected %b", load_valid, lv_exp));
    for (int s = 0; s < 4; s++) begin
      if (load_valid[s] && lv_exp[s]) begin
        logic [31:0] got = load_data[32*s +: 32];
        logic [31:0] want = exp_ld[cycle][32*s +: 32];
        logic [31:0] mask = exp_lm[cycle][32*s +: 32];
        if (((got ^ want) & mask) != 0)
          fail($sformatf("slot %0d load data %08h, expected %08h (mask %08h), packet %0d",
                         s, got, want, mask, exp_id[cycle]));
      end else if (!load_valid[s] && load_data[32*s +: 32] != last_load_data[32*s +: 32]) begin
        fail($sformatf("slot %0d load_data changed to %08h without load_valid", s,
                       load_data[32*s +: 32]));
      end
    end
    if (exp_lv.exists(cycle)) begin
      if (exp_id[cycle] != 0 && load_valid == lv_exp) begin
        pkt_data[exp_id[cycle]] = load_data;
        pkt_left[exp_id[cycle]] = cycle;
      end
      exp_lv.delete(cycle);
      exp_ld.delete(cycle);
      exp_lm.delete(cycle);
      exp_id.delete(cycle);
    end
    last_load_data = load_data;
  endfunction

  function automatic void check_write_response();
    bit handshake;
    if (axi_bvalid) begin
      if (wr_out.size() == 0) begin
        fail("bvalid with no write burst accepted");
      end else begin
        int h = wr_out[0];
        if (axi_bid != wt_a[h].id)
          fail($sformatf("bid %0d, expected %0d", axi_bid, wt_a[h].id));
        if (axi_bresp != 2'b00)
          fail($sformatf("bresp %0d", axi_bresp));
        if (wt_wcount[h] != int'(wt_a[h].len) + 1)
          fail($sformatf("bvalid after %0d of %0d W beats", wt_wcount[h], wt_a[h].len + 1));
        if (!wt_applied[h]) begin
          if (trace)
            $display("%0d: B %0d applied", cycle, h);
          apply_write(h);
          wt_bvis[h] = cycle;
        end
      end
    end
    if (b_wait && !(axi_bvalid && axi_bid == b_wait_id))
      fail("write response withdrawn or changed before bready");
    handshake = axi_bvalid && axi_bready && wr_out.size() != 0;
    b_wait = axi_bvalid && !axi_bready;
    b_wait_id = axi_bid;
    if (handshake) begin
      int h = wr_out.pop_front();
      wt_bcycle[h] = cycle;
      axi_outstanding--;
      if (wt_follow[h]) begin
        burst_t t = wt_a[h];
        wt_read[h] = axi_read(int'(t.id), int'(t.addr), int'(t.len), int'(t.size), int'(t.burst), cycle + 1);
      end
    end
  endfunction

  function automatic void check_read_data(output bit handshake);
    logic [69:0] word = {axi_rid, axi_rdata, axi_rlast, axi_rresp};
    handshake = 1'b0;
    if (axi_rvalid) begin
      if (rd_out.size() == 0) begin
        fail("rvalid with no read burst accepted");
      end else begin
        int h = rd_out[0];
        int n = rt_rx[h];
        int idx = rt_base[h] + n;
        logic [63:0] mask = rx_mask[idx];
        for (int i = 0; i < 8; i++) begin
          int b = bank_of(rx_dw[idx]*8 + i);
          if (rt_unc[h][b] || en_uncertain[b] || rt_en[h][b] != en_model[b])
            mask[8*i +: 8] = 8'h00;
        end
        if (axi_rid != rt_a[h].id)
          fail($sformatf("rid %0d, expected %0d", axi_rid, rt_a[h].id));
        if (axi_rresp != 2'b00)
          fail($sformatf("rresp %0d", axi_rresp));
        if (axi_rlast != (n == int'(rt_a[h].len)))
          fail($sformatf("rlast %0d on beat %0d of %0d", axi_rlast, n, rt_a[h].len + 1));
        if (((axi_rdata ^ rx_data[idx]) & mask) != 0)
          fail($sformatf("rdata %016h, expected %016h (mask %016h), burst at %04h beat %0d",
                         axi_rdata, rx_data[idx], mask, rt_a[h].addr, n));
      end
    end
    if (r_wait && !(axi_rvalid && word == r_wait_word))
      fail("read beat withdrawn or changed before rready");
    handshake = axi_rvalid && axi_rready && rd_out.size() != 0;
    r_wait = axi_rvalid && !axi_rready;
    r_wait_word = word;
    if (handshake) begin
      int h = rd_out[0];
      int idx = rt_base[h] + rt_rx[h];
      rd_cover[rx_dw[idx]]--;
      rx_cycle[idx] = cycle;
      rt_rx[h]++;
      if (rt_rx[h] > int'(rt_a[h].len)) begin
        void'(rd_out.pop_front());
        rt_done[h] = cycle;
        axi_outstanding--;
      end
    end
  endfunction

  function automatic void core_sample();
    bit r_hs;
    bit w_hs;
    int lead = core_reset_lead ? core_edges - core_fall_edge : -1;
    en_changes_update();
    if (trace)
      $display("%0d: rst %0d stall %0d in %h/%h lv %h aw %0d%0d w %0d%0d b %0d%0d ar %0d%0d r %0d%0d held %0d k %0d/%0d",
               cycle, rst_core_n, stall, slot_valid, slot_write, load_valid, axi_awvalid, axi_awready,
               axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_arvalid, axi_arready, axi_rvalid,
               axi_rready, held_valid, held_k, held_kcore);

    // The pin is low from time 0, so the reset acts from the third edge
    if (core_edges < 3)
      return;

    if (core_in_reset) begin
      if (stall !== 1'b1)
        fail("stall low during core reset");
      if (axi_awready || axi_wready || axi_arready)
        fail("AXI ready high during core reset");
      if (load_valid != 0 || axi_bvalid || axi_rvalid)
        fail("valid output high during core reset");
      if (load_data != 0)
        fail("load_data not zero during core reset");
      last_load_data = '0;
      return;
    end

    if (core_recovering) begin
      int index = core_edges - core_release_edge;
      if (!stall && !scan_mode && index < 3)
        fail($sformatf("stall low %0d cycles after rst_core_n rose, still in reset", index));
      if (stall) begin
        if (axi_awready || axi_wready || axi_arready)
          fail("AXI ready high before stall fell after core reset");
        if (load_valid != 0 || axi_bvalid || axi_rvalid)
          fail("valid output high before stall fell after core reset");
        if (load_data != 0)
          fail("load_data not zero after core reset");
        if (index >= 8)
          fail($sformatf("stall still high %0d cycles after rst_core_n rose", index));
        stall_log[cycle] = 1'b1;
        return;
      end
      if (!(axi_awready && axi_wready && axi_arready))
        fail($sformatf("AXI readies %b%b%b when stall fell after core reset",
                       axi_awready, axi_wready, axi_arready));
      recovery_cycles = index;
      recovery_end_cycle = cycle;
      core_recovering = 1'b0;
      en_model = held_model;
      en_changes_clear();
    end

    stall_log[cycle] = stall;
    check_load_port();

    // Held packet and stall
    if (held_valid) begin
      if (axi_outstanding != 0)
        held_exact = 1'b0;
      held_unc |= en_uncertain;
      if (stall) begin
        held_k++;
        if (held_exact && held_k > held_kcore)
          fail($sformatf("stall cycle %0d of a packet with %0d conflict cycles", held_k, held_kcore));
        else if (held_k > held_kcore + 1 + held_k/9)
          fail($sformatf("stall cycle %0d of a packet with %0d conflict cycles and DMA traffic",
                         held_k, held_kcore));

        // Lanes refused now come up after the second edge, where they are dropped
        if (lead == 1)
          lose_stores(held_k);
      end else begin
        if (held_k < held_kcore)
          fail($sformatf("packet finished after %0d stall cycles, needs %0d", held_k, held_kcore));
        finish_packet();
      end
    end else if (stall) begin
      fail("stall high with no packet held");
    end

    // AXI responses, then requests
    foreach (aw_q[i]) wt_unc[aw_q[i]] |= en_uncertain;
    foreach (wr_out[i]) wt_unc[wr_out[i]] |= en_uncertain;
    foreach (rd_out[i]) rt_unc[rd_out[i]] |= en_uncertain;
    check_write_response();
    check_read_data(r_hs);
    if (axi_awvalid && axi_awready) begin
      int h = aw_q.pop_front();
      wr_out.push_back(h);
      if (trace)
        $display("%0d: AW %0d id %0d addr %04h len %0d size %0d burst %0d", cycle, h, wt_a[h].id,
                 wt_a[h].addr, wt_a[h].len, wt_a[h].size, wt_a[h].burst);
      aw_shown = 1'b0;
      aw_hs_count++;
    end
    w_hs = axi_wvalid && axi_wready;
    if (w_hs) begin
      int bi = w_q.pop_front();
      wt_wcount[wb_owner[bi]]++;
      wb_hs[bi] = cycle;
      w_shown = 1'b0;
      w_hs_total++;
      w_hs_last = cycle;
    end
    if (axi_arvalid && axi_arready) begin
      if (trace)
        $display("%0d: AR %0d id %0d addr %04h len %0d size %0d burst %0d", cycle, ar_q[0],
                 rt_a[ar_q[0]].id, rt_a[ar_q[0]].addr, rt_a[ar_q[0]].len, rt_a[ar_q[0]].size,
                 rt_a[ar_q[0]].burst);
      accept_read(ar_q.pop_front());
      ar_shown = 1'b0;
    end

    if (measuring) begin
      win_cycles++;
      win_dma += int'(w_hs) + int'(r_hs);
      if (stall)
        win_stalls++;
      else
        win_slots += $countones(presented.valid);
    end

    // The registers clear at the coming edge
    if (lead == 2) begin
      enter_core_reset();
      return;
    end

    // The presented packet is taken at the coming edge
    if (!stall) begin
      take_packet(presented, lead == 1);
      presented_open = 1'b0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Ring cycle: drive at the falling edge, sample just before the rising edge

  function automatic bit ring_sample(ring_cmd_t cmd);
    logic [15:0] new_held;
    if (ring_in_reset || !rst_ring_n) begin
      if (ring_out !== 1'b0)
        fail("ring_out high during ring reset");
      seg_model = '0;
      seg_known = '1;
      held_model = 16'hFFFF;
      return 1'b0;
    end
    if (seg_known[0] && ring_out != seg_model[0])
      fail($sformatf("ring_out %0d, expected %0d", ring_out, seg_model[0]));
    if (cmd.collect)
      ring_got.push_back(ring_out);

    new_held = held_model;
    if (cmd.update) begin
      if (&seg_known[15:0])
        new_held = seg_model[15:0];
      else
        fail("bench error: ring update of unknown enables");
    end
    if (cmd.capture) begin
      seg_model = {cmd.fresh, cmd.cnt, held_model};
      seg_known = {cmd.fresh_known, {64{cmd.cnt_known}}, 16'hFFFF};
      last_capture_time = $realtime;
      last_capture_edge = ring_edges + 1;
      last_capture_core_edges = core_edges;
    end else if (cmd.shift) begin
      seg_model = {cmd.din, seg_model[80:1]};
      seg_known = {1'b1, seg_known[80:1]};
    end
    held_model = new_held;
    return cmd.update;
  endfunction

  // ------------------------------------------------------------------
  // Processes

  initial begin : core_loop
    wait (started);
    forever begin
      clk_core = 1'b0;
      core_drive();
      #(half - EARLY);
      while (!core_clock_run)
        @(core_clock_run);
      core_sample();
      if (wait_active && $realtime - wait_since > wait_limit) begin
        fail($sformatf("timed out waiting for %s", wait_what));
        abort = 1'b1;
      end
      if (errors > MAX_ERRORS)
        abort = 1'b1;
      #(EARLY);
      cycle++;
      core_edges++;
      core_edge_time = $realtime;
      edge_times.push_back(core_edge_time);
      if (edge_times.size() > HISTORY) begin
        void'(edge_times.pop_front());
        edge_times_first++;
      end
      clk_core = 1'b1;
      #(half);
    end
  end

  initial begin : ring_loop
    ring_cmd_t cmd;
    bit update;
    wait (started);
    #(RING_PHASE);
    forever begin
      clk_ring = 1'b0;
      cmd = '0;
      if (!ring_in_reset && ring_edges - ring_release_edge >= ring_command_lag && ring_q.size() != 0) begin
        cmd = ring_q.pop_front();
        ring_active = 1'b1;
      end
      ring_shift = cmd.shift;
      ring_capture = cmd.capture;

      // The ring stays in reset for two cycles after the pin rises, so this capture must be lost
      if (!ring_in_reset && !scan_mode && ring_edges - ring_release_edge < 2)
        ring_capture = 1'b1;
      ring_update = cmd.update;
      ring_in = cmd.shift ? cmd.din : (quiet_inputs ? 1'b0 : 1'($urandom));
      #(RING_HALF - EARLY);
      update = ring_sample(cmd);
      #(EARLY);
      if (update)
        en_change_push(held_model, 2, 5);
      ring_edges++;
      ring_edge_time = $realtime;
      clk_ring = 1'b1;
      ring_active = 1'b0;
      #(RING_HALF);
      if (ring_slip != 0.0) begin
        #(ring_slip);
        ring_slip = 0.0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_ring_cycles(int n);
    repeat (n) @(posedge clk_ring);
  endtask

  function automatic bit core_busy();
    return core_q.size() != 0 || (presented_open && presented.valid != 0) ||
           (held_valid && held_pkt.valid != 0) || exp_lv.size() != 0;
  endfunction

  // Waits poll on clock edges; the core loop times them out
  function automatic void wait_begin(string what, realtime limit_ns);
    wait_what = what;
    wait_since = $realtime;
    wait_limit = limit_ns;
    wait_active = 1'b1;
  endfunction

  task automatic wait_core_idle();
    wait_begin("the slot port to drain", 200000.0);
    while (core_busy())
      @(posedge clk_core);
    wait_active = 1'b0;
  endtask

  task automatic wait_axi_idle();
    wait_begin("AXI bursts to complete", 200000.0);
    while (axi_outstanding != 0)
      @(posedge clk_core);
    wait_active = 1'b0;
  endtask

  task automatic wait_idle();
    wait_begin("the slot port and AXI bursts", 200000.0);
    while (core_busy() || axi_outstanding != 0)
      @(posedge clk_core);
    wait_active = 1'b0;
    wait_cycles(2);
  endtask

  task automatic wait_recovered();
    wait_begin("the core to leave reset", 3000.0);
    while (core_reset_lead || core_in_reset || core_recovering)
      @(posedge clk_core);
    wait_active = 1'b0;
  endtask

  task automatic ring_wait_idle();
    while (ring_q.size() != 0 || ring_active)
      @(posedge clk_ring);
  endtask

  // Snapshots are at most 7 ring cycles and 4 core cycles old
  task automatic wait_counters_settled();
    realtime age = 7*2*RING_HALF + 6*period;
    while ($realtime < cnt_change_time + age || $realtime < last_capture_time + age)
      @(posedge clk_ring);
  endtask

  // ------------------------------------------------------------------
  // Resets

  // Registers clear: the slot port, the AXI master and the counters start over
  function automatic void enter_core_reset();
    core_reset_lead = 1'b0;
    core_in_reset = 1'b1;
    core_recovering = 1'b0;
    held_valid = 1'b0;
    exp_lv.delete();
    exp_ld.delete();
    exp_lm.delete();
    exp_id.delete();
    core_q.delete();
    presented_open = 1'b0;
    gen_workload = 1'b0;
    gen_conflicts = 1'b0;
    axi_drop_all();
    for (int s = 0; s < 4; s++)
      cnt_model[s] = '0;
    cnt_exact = 1'b1;
    log_counts();
    en_changes_clear();
  endfunction

  // In scan mode the pin reaches the registers at once, in the middle of a cycle
  function automatic void core_reset_assert();
    if (core_reset_lead || core_in_reset || core_recovering)
      fail("bench error: core reset asserted again before it ended");
    rst_core_n = 1'b0;
    if (scan_mode) begin
      slot_valid = '0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      drop_held();
      enter_core_reset();
    end else begin
      core_reset_lead = 1'b1;
      core_fall_edge = core_edges;
    end
  endfunction

  function automatic void core_reset_release();
    if (core_reset_lead)
      fail("bench error: core reset pulse shorter than three cycles");
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    core_recovering = 1'b1;
    core_release_edge = core_edges;
    cnt_change_time = $realtime;
  endfunction

  function automatic void ring_reset_assert();
    rst_ring_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_q.delete();
    seg_model = '0;
    seg_known = '1;
    if (held_model != 16'hFFFF || en_model != 16'hFFFF || chg_new.size() != 0)
      en_change_push(16'hFFFF, 0, 3);
    held_model = 16'hFFFF;
  endfunction

  // Commands are taken from the third ring edge after the pin rises. A release
  // within 50 ps of a ring edge may miss that edge, so one more is waited for.
  function automatic void ring_reset_release();
    realtime since = $realtime - ring_edge_time;
    rst_ring_n = 1'b1;
    ring_in_reset = 1'b0;
    ring_release_edge = ring_edges;
    ring_command_lag = (since < 0.05 || since > 2*RING_HALF - 0.05) ? 3 : 2;
  endfunction

  task automatic start_up();
    wait_ring_cycles(3);
    #(7.7);
    ring_reset_release();
    #(11.3);
    core_reset_release();
    wait_recovered();
    wait_ring_cycles(3);
  endtask

  // ------------------------------------------------------------------
  // Ring commands

  function automatic ring_cmd_t ring_cmd(bit shift, bit capture, bit update, bit din, bit collect);
    ring_cmd_t c = '0;
    c.shift = shift;
    c.capture = capture;
    c.update = update;
    c.din = din;
    c.collect = collect;
    return c;
  endfunction

  // Capture, then shift the segment out while shifting new_bits in when write is set
  task automatic ring_access(bit cnt_known, logic [63:0] cnt, bit fresh_known, bit fresh,
                             bit write, logic [80:0] new_bits, bit update,
                             output logic [80:0] got);
    ring_cmd_t c = ring_cmd(0, 1, 0, 0, 0);
    c.cnt_known = cnt_known;
    c.cnt = cnt;
    c.fresh_known = fresh_known;
    c.fresh = fresh;
    ring_req_capture = c;
    ring_req_write = write;
    ring_req_bits = new_bits;
    ring_req_update = update;
    ring_req = 1'b1;
    wait (!ring_req);
    got = ring_result;
  endtask

  function automatic logic [63:0] counters_now();
    return {cnt_model[3], cnt_model[2], cnt_model[1], cnt_model[0]};
  endfunction

  // The counts take effect at the coming core edge
  function automatic void log_counts();
    count_edges.push_back(core_edges + 1);
    count_values.push_back(counters_now());
    if (count_edges.size() > HISTORY) begin
      void'(count_edges.pop_front());
      void'(count_values.pop_front());
    end
  endfunction

  function automatic logic [63:0] counts_at_edge(int core_edge);
    int n = count_edges.size() - 1;
    while (n > 0 && count_edges[n] > core_edge)
      n--;
    return (n < 0 || count_edges[n] > core_edge) ? '0 : count_values[n];
  endfunction

  // Number of the last core edge at or before time t
  function automatic int edge_by(realtime t);
    int n = edge_times.size() - 1;
    while (n >= 0 && edge_times[n] > t)
      n--;
    return edge_times_first + n;
  endfunction

  // A snapshot is at most 7 ring cycles and 4 core cycles old when it is
  // captured. The bench adds a packet's refusals when it finishes, up to three
  // cycles after the first, and the counter may take a register stage, so
  // both bounds are widened by two core edges.
  function automatic void check_snapshot_age(string what, logic [63:0] counts, realtime captured,
                                             int core_edges_then);
    logic [63:0] low = counts_at_edge(edge_by(captured - 7*2*RING_HALF) - 4 - 2);
    logic [63:0] high = counts_at_edge(core_edges_then + 4 + 2);
    if (!cnt_exact)
      fail("bench error: snapshot age checked with inexact counters");
    for (int s = 0; s < 4; s++)
      if (counts[16*s +: 16] < low[16*s +: 16] || counts[16*s +: 16] > high[16*s +: 16])
        fail($sformatf("%s: slot %0d counter %0d, expected %0d to %0d (at most 7 ring and 4 core cycles old)",
                       what, s, counts[16*s +: 16], low[16*s +: 16], high[16*s +: 16]));
  endfunction

  // Read the whole segment and check every field the bench can predict
  task automatic ring_check(logic [15:0] enables, bit cnt_known, logic [63:0] cnt,
                            bit fresh_known, bit fresh, output logic [80:0] got);
    ring_access(cnt_known, cnt, fresh_known, fresh, 0, '0, 0, got);
    if (got[15:0] != enables)
      fail($sformatf("ring enables %04h, expected %04h", got[15:0], enables));
    if (cnt_known && got[79:16] != cnt)
      fail($sformatf("ring counters %016h, expected %016h", got[79:16], cnt));
    if (fresh_known && got[80] != fresh)
      fail($sformatf("ring fresh bit %0d, expected %0d", got[80], fresh));
  endtask

  task automatic ring_set_enables(logic [15:0] enables);
    logic [80:0] got;
    ring_access(0, '0, 0, 0, 1, {65'($urandom), enables}, 1, got);
    wait_ring_cycles(2);
  endtask

  // Updates to each value in turn. The values are shifted in together, and
  // each further update follows 16 more shifts.
  task automatic ring_updates(logic [15:0] values [$]);
    logic [80:0] bits = {17'($urandom), $urandom, $urandom};
    foreach (values[i])
      bits[16*i +: 16] = values[i];
    for (int i = 0; i < 81; i++)
      ring_q.push_back(ring_cmd(1, 0, 0, bits[i], 0));
    ring_q.push_back(ring_cmd(0, 0, 1, 0, 0));
    for (int v = 1; v < values.size(); v++) begin
      for (int i = 0; i < 16; i++)
        ring_q.push_back(ring_cmd(1, 0, 0, 1'($urandom), 0));
      ring_q.push_back(ring_cmd(0, 0, 1, 0, 0));
    end
    ring_wait_idle();
  endtask

  // Shift value into the enable field of the segment without an update
  task automatic ring_load(logic [15:0] value);
    logic [80:0] bits = {17'($urandom), $urandom, $urandom};
    bits[15:0] = value;
    for (int i = 0; i < 81; i++)
      ring_q.push_back(ring_cmd(1, 0, 0, bits[i], 0));
    ring_wait_idle();
  endtask

  // Update from the segment at a ring edge at least 1 ns from every core
  // edge, so that the first core edge after it is never in doubt. Returns
  // the core edge count at that ring edge. Needs clk_core running.
  task automatic ring_update_clear(output int reference);
    forever begin
      realtime offset;
      @(posedge clk_ring);
      offset = $realtime + 2*RING_HALF - core_edge_time;
      while (offset >= period)
        offset -= period;
      if (offset > 1.0 && period - offset > 1.0)
        break;
    end

    // Popped at the next falling edge, taken at the rising edge after it
    ring_q.push_back(ring_cmd(0, 0, 1, 0, 0));
    @(posedge clk_ring);
    reference = core_edges;
    if (chg_ref.size() == 0 || chg_ref[chg_ref.size() - 1] != reference)
      fail("bench error: timed ring update not taken at the expected ring edge");
  endtask

  // Capture after the given idle ring cycles, then shift the segment out.
  // During a ring reset the commands wait until the ring takes them.
  task automatic ring_capture_read(int idle, output logic [80:0] got, output realtime captured,
                                   output int capture_edge, output int core_edges_then);
    ring_got.delete();
    repeat (idle)
      ring_q.push_back(ring_cmd(0, 0, 0, 0, 0));
    ring_q.push_back(ring_cmd(0, 1, 0, 0, 0));
    for (int i = 0; i < 80; i++)
      ring_q.push_back(ring_cmd(1, 0, 0, 1'($urandom), 1));
    ring_q.push_back(ring_cmd(0, 0, 0, 0, 1));
    ring_wait_idle();
    got = '0;
    if (ring_got.size() != 81)
      fail($sformatf("bench error: %0d ring bits collected", ring_got.size()));
    else
      for (int i = 0; i < 81; i++)
        got[i] = ring_got[i];
    captured = last_capture_time;
    capture_edge = last_capture_edge;
    core_edges_then = last_capture_core_edges;
  endtask

  // The release is kept clear of ring edges, so that the first ring edge
  // after it is well defined
  task automatic ring_reset_pulse(realtime low_ns);
    ring_reset_assert();
    #(low_ns);
    while ($realtime - ring_edge_time < 1.0 || ring_edge_time + 2*RING_HALF - $realtime < 1.0)
      #(1.0);
    ring_reset_release();
  endtask

  // ------------------------------------------------------------------
  // Core clock stop

  // The clock stops low half a cycle after a rising edge. No ring edge may
  // fall in that half cycle, so that the ring cycles after the stop count
  // from the last core edge.
  task automatic core_clock_stop();
    do
      @(posedge clk_core);
    while ($realtime - ring_edge_time < 1.0 || ring_edge_time + 2*RING_HALF - $realtime < half + 1.0);
    core_clock_run = 1'b0;
  endtask

  // Stops low after the falling edge that follows rising edge reference + edges,
  // with no regard to ring edges
  task automatic core_clock_stop_after(int reference, int edges);
    while (core_edges < reference + edges)
      @(posedge clk_core);
    core_clock_run = 1'b0;
    if (core_edges != reference + edges)
      fail($sformatf("bench error: clk_core stopped %0d core edges after the reference, not %0d",
                     core_edges - reference, edges));
  endtask

  // The first edge comes a quarter ring cycle after a ring edge
  task automatic core_clock_start();
    @(posedge clk_ring);
    #(RING_HALF / 2);
    core_clock_run = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Traffic generation

  function automatic void fill_words(int first, int count);
    for (int w = first; w < first + count; w += 4) begin
      slot_packet p = idle_packet();
      for (int s = 0; s < 4 && w + s < first + count; s++)
        p = with_slot(p, s, 1, 2, 0, ((w + s) & 4095) * 4, $urandom);
      void'(push(p));
    end
  endfunction

  // One word a bank in the given row: stores, word loads, then sub-word loads
  function automatic void bank_sweep(int row);
    for (int q = 0; q < 4; q++) begin
      slot_packet p = idle_packet();
      for (int s = 0; s < 4; s++)
        p = with_slot(p, s, 1, 2, 0, row*64 + (4*q + s)*4, $urandom);
      void'(push(p));
    end
    for (int q = 0; q < 4; q++) begin
      slot_packet p = idle_packet();
      for (int s = 0; s < 4; s++)
        p = with_slot(p, s, 0, 2, 0, row*64 + (4*((q + 1) & 3) + s)*4, $urandom);
      void'(push(p));
    end
    for (int q = 0; q < 4; q++) begin
      slot_packet p = idle_packet();
      for (int s = 0; s < 4; s++)
        p = with_slot(p, s, 0, $urandom_range(1), chance(50),
                      row*64 + (4*q + s)*4 + $urandom_range(2), $urandom);
      void'(push(p));
    end
  endfunction

  function automatic void choose_hot();
    int bank = $urandom_range(15);
    hot_bank = $urandom_range(15);
    hot_word[0] = ($urandom_range(255) << 4) | bank;
    hot_word[1] = ($urandom_range(255) << 4) | bank;
    hot_word[2] = ($urandom_range(255) << 4) | ((bank + 1) & 15);
    hot_word[3] = hot_word[0];
    hot_word[4] = ($urandom_range(255) << 4) | 15;
    hot_word[5] = ($urandom_range(255) << 4) | ((bank + 15) & 15);
  endfunction

  function automatic int random_addr(bit low_half);
    int r = $urandom_range(99);
    int a;
    if (r < 30)
      a = $urandom_range(MEM_BYTES - 1);
    else if (r < 60)
      a = hot_word[$urandom_range(5)]*4 + $urandom_range(3);
    else if (r < 75)
      a = low_half ? special_low[$urandom_range(special_low.size() - 1)]
                   : special_all[$urandom_range(special_all.size() - 1)];
    else
      a = ($urandom_range(255) << 6) | (hot_bank << 2) | $urandom_range(3);
    if (low_half)
      a = a & 16'h1FFF;
    if (low_half && a > 16'h1FF8)
      a = a - 16;
    return a;
  endfunction

  function automatic slot_packet random_packet(bit low_half);
    slot_packet p = idle_packet();
    for (int s = 0; s < 4; s++)
      if (chance(80))
        p = with_slot(p, s, chance(40), $urandom_range(3), chance(50), random_addr(low_half), $urandom);
    return p;
  endfunction

  function automatic void random_dma(int low, int high);
    int kind = $urandom_range(9);
    int size = $urandom_range(3);
    int len;
    int addr;
    int burst;
    if (kind < 6) begin
      burst = INCR;
      len = chance(20) ? $urandom_range(63) : $urandom_range(7);
      addr = low + $urandom_range(high - low - (len + 1)*8 - 8);
    end else if (kind < 8) begin
      burst = WRAP;
      len = (1 << $urandom_range(1, 4)) - 1;
      addr = (low + $urandom_range(high - low - 256)) & ~((1 << size) - 1);
    end else begin
      burst = FIXED;
      len = $urandom_range(7);
      addr = low + $urandom_range(high - low - 8);
    end
    if (chance(50))
      void'(axi_write($urandom_range(15), addr, len, size, burst,
                      chance(50) ? STRB_NARROW : STRB_RANDOM, cycle, cycle + $urandom_range(3)));
    else
      void'(axi_read($urandom_range(15), addr, len, size, burst, cycle));
  endfunction

  // Counters and fresh bit after the last conflict has settled
  task automatic check_counters(logic [15:0] enables);
    logic [80:0] got;
    wait_counters_settled();
    ring_check(enables, cnt_exact, counters_now(), 1, 1, got);
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    real slots;
    real beats;
    real busy_start;
    real busy_end;
    real idle_start;
    real idle_end;
    start_up();

    // Core half of the memory filled ahead of the measurement
    fill_words(0, 2048);
    wait_idle();

    // Four 256-beat bursts cover the DMA half, rows 128 to 255
    stream_first = w_hs_total;
    for (int b = 0; b < 4; b++)
      void'(axi_write(b, 16'h2000 + b*16'h0800, 255, 3, INCR, STRB_FULL, cycle, cycle));
    gen_workload = 1'b1;
    while (w_hs_total - stream_first < 24)
      @(posedge clk_core);

    // Steady window: W beats 24 to 919 of the stream, one packet a cycle
    busy_start = $realtime;
    measuring = 1'b1;
    wait_cycles(896);
    measuring = 1'b0;
    busy_end = $realtime;
    wait_axi_idle();
    gen_workload = 1'b0;
    wait_idle();

    slots = real'(win_slots) / real'(win_cycles);
    beats = real'(win_dma) / real'(win_cycles);
    $display("FIGURE slot_accesses_per_cycle %0.3f", slots);
    $display("FIGURE dma_beats_per_cycle %0.3f", beats);
    $display("FIGURE window_cycles %0d", win_cycles);
    if (win_stalls != 0)
      fail($sformatf("%0d stall cycles in a conflict-free window", win_stalls));
    if (win_slots != 4*win_cycles)
      fail($sformatf("%0d slot accesses in %0d cycles", win_slots, win_cycles));
    if (win_dma != win_cycles)
      fail($sformatf("%0d DMA beats in %0d cycles", win_dma, win_cycles));

    // DMA data read back
    void'(axi_read(5, 16'h2000, 255, 3, INCR, cycle));
    void'(axi_read(6, 16'h3800, 255, 3, INCR, cycle));
    wait_idle();
    check_counters(16'hFFFF);

    // Idle window with both clocks running
    quiet_inputs = 1'b1;
    wait_cycles(32);
    idle_start = $realtime;
    wait_cycles(512);
    idle_end = $realtime;
    quiet_inputs = 1'b0;
    $display("FIGURE busy_start_ns %0.1f", busy_start);
    $display("FIGURE busy_end_ns %0.1f", busy_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
  endtask

  // Word loads of whole rows, four banks a packet
  function automatic void read_rows(int first_row, int count);
    for (int row = first_row; row < first_row + count; row++)
      for (int q = 0; q < 4; q++) begin
        slot_packet p = idle_packet();
        for (int s = 0; s < 4; s++)
          p = with_slot(p, s, 0, 2, 0, ((row & 255)*64 + (4*q + s)*4), 0);
        void'(push(p));
      end
  endfunction

  // A split access over the given bank and the next one
  function automatic slot_packet with_split(slot_packet p, int s, bit wr, int row, int bank);
    int size = chance(25) ? 1 : 2;
    int offset = (size == 1) ? 3 : $urandom_range(1, 3);
    return with_slot(p, s, wr, size, chance(50), row*64 + (bank & 15)*4 + offset, $urandom);
  endfunction

  function automatic slot_packet with_word(slot_packet p, int s, bit wr, int row, int bank);
    return with_slot(p, s, wr, 2, 0, row*64 + (bank & 15)*4, $urandom);
  endfunction

  // Three lanes on one bank, the pair's meeting delayed by a higher slot
  task automatic pair_after_blocker(int blocker, int first, int second, int relation, bit wr);
    slot_packet p = idle_packet();
    int bank = 4 + 2*blocker + first;
    int id;
    case (relation)
      // Lane 1s on one bank, after the lane 0s are done
      0: begin
        p = with_word(p, blocker, 0, 2, bank + 1);
        p = with_split(p, first, wr, 3, bank);
        p = with_split(p, second, !wr, 4, bank);
      end
      // Second slot one bank above: first's lane 1 meets second's lane 0
      1: begin
        p = with_word(p, blocker, 0, 2, bank + 1);
        p = with_split(p, first, wr, 3, bank);
        p = with_split(p, second, !wr, 4, bank + 1);
      end
      // Second slot one bank below: first's lane 0 meets second's lane 1
      default: begin
        p = with_word(p, blocker, 0, 2, bank);
        p = with_split(p, first, wr, 3, bank);
        p = with_split(p, second, !wr, 4, bank - 1);
      end
    endcase
    id = push(p);
    wait_idle();
    if (pkt_k[id] != 2)
      fail($sformatf("slots %0d, %0d and %0d, relation %0d: %0d stall cycles, expected 2",
                     blocker, first, second, relation, pkt_k[id]));
  endtask

  // P0 to P3 taken in consecutive cycles, P3 with four loads of one bank. The
  // loads of P0 to P2 leave while P3 stalls the port.
  task automatic loads_past_stall(int bank);
    slot_packet p [4];
    int ids [4];
    logic [127:0] want [4];
    int leave [4] = '{5, 6, 7, 11};
    int first;
    wait_idle();
    p[0] = with_slot(with_slot(idle_packet(), 0, 0, 2, 0, 3*64 + ((bank + 1) & 15)*4, 0),
                     2, 0, 1, 1, 4*64 + ((bank + 5) & 15)*4 + 2, 0);
    p[1] = with_slot(idle_packet(), 1, 0, 0, 1, 5*64 + ((bank + 2) & 15)*4 + 3, 0);
    p[2] = with_slot(with_slot(idle_packet(), 3, 0, 2, 0, 6*64 + ((bank + 3) & 15)*4 + 1, 0),
                     0, 1, 2, 0, 7*64 + ((bank + 9) & 15)*4, $urandom);
    p[3] = idle_packet();
    for (int s = 0; s < 4; s++)
      p[3] = with_slot(p[3], s, 0, 2, 0, (8 + s)*64 + bank*4, 0);

    // Expected data from the memory model before the packets go out
    for (int i = 0; i < 4; i++) begin
      want[i] = '0;
      for (int s = 0; s < 4; s++)
        if (p[i].valid[s] && !p[i].write[s]) begin
          logic [31:0] value;
          logic [31:0] mask;
          model_load(int'(p[i].addr[14*s +: 14]), p[i].size[2*s +: 2], p[i].sgn[s], value, mask);
          if (mask != '1)
            fail("bench error: stall example loads unknown bytes");
          want[i][32*s +: 32] = value;
        end
      ids[i] = push(p[i]);
    end
    wait_idle();

    first = pkt_taken[ids[0]];
    for (int i = 1; i < 4; i++)
      if (pkt_taken[ids[i]] != first + i)
        fail($sformatf("P%0d taken in cycle %0d, P0 in %0d", i, pkt_taken[ids[i]], first));
    for (int c = first; c <= first + 7; c++)
      if (stall_log[c] != (c >= first + 4 && c <= first + 6))
        fail($sformatf("stall %0d in cycle %0d of the stall example", stall_log[c], c - first));
    for (int i = 0; i < 4; i++) begin
      if (!pkt_left.exists(ids[i])) begin
        fail($sformatf("load data of P%0d never left", i));
        continue;
      end
      if (pkt_left[ids[i]] != first + leave[i])
        fail($sformatf("load data of P%0d left in cycle %0d, expected %0d", i, pkt_left[ids[i]] - first,
                       leave[i]));
      for (int s = 0; s < 4; s++)
        if (p[i].valid[s] && !p[i].write[s] && pkt_data[ids[i]][32*s +: 32] != want[i][32*s +: 32])
          fail($sformatf("P%0d slot %0d load data %08h, expected %08h", i, s,
                         pkt_data[ids[i]][32*s +: 32], want[i][32*s +: 32]));
    end
  endtask

  // Every size, offset and sign around the row split at 0x003E and the wrap at 0x3FFF
  task automatic test_alignment();
    int addrs [$];
    int slot = 0;
    start_up();
    fill_words(0, 48);
    fill_words(4048, 48);
    for (int a = 16'h0036; a <= 16'h004A; a++) addrs.push_back(a);
    for (int a = 16'h3FF4; a <= 16'h3FFF; a++) addrs.push_back(a);
    for (int a = 16'h0000; a <= 16'h0006; a++) addrs.push_back(a);
    for (int a = 16'h007C; a <= 16'h0083; a++) addrs.push_back(a);

    foreach (addrs[i])
      for (int size = 0; size < 4; size++)
        for (int sgn = 0; sgn < 2; sgn++) begin
          void'(push(with_slot(idle_packet(), slot, 0, size, sgn, addrs[i], $urandom)));
          slot = (slot + 1) & 3;
        end
    wait_idle();

    // Store of each size, then loads of the covering words and of the same bytes
    foreach (addrs[i])
      for (int size = 0; size < 4; size++) begin
        int word = (addrs[i] >> 2) * 4;
        slot_packet p = with_slot(idle_packet(), 0, 1, size, 0, addrs[i], $urandom);
        p = with_slot(p, 1, 0, 2, 0, word, $urandom);
        p = with_slot(p, 2, 0, 2, 0, (word + 4) & 16'h3FFF, $urandom);
        p = with_slot(p, 3, 0, size, chance(50), addrs[i], $urandom);
        void'(push(p));
        void'(push(with_slot(idle_packet(), $urandom_range(3), 0, size, 1, addrs[i], $urandom)));
      end
    wait_idle();

    // Split lanes of two slots that meet only after a higher slot has gone
    fill_words(48, 208);
    wait_idle();
    for (int bank = 0; bank < 16; bank += 5)
      loads_past_stall(bank);
    for (int blocker = 0; blocker < 2; blocker++)
      for (int first = blocker + 1; first < 4; first++)
        for (int second = blocker + 1; second < 4; second++)
          if (second != first)
            for (int relation = 0; relation < 3; relation++)
              for (int wr = 0; wr < 2; wr++)
                pair_after_blocker(blocker, first, second, relation, wr);
    read_rows(2, 3);

    // Every placement of the four slots over four neighbouring banks
    for (int code = 0; code < 4096; code++) begin
      int base = $urandom_range(15);
      slot_packet p = idle_packet();
      for (int s = 0; s < 4; s++) begin
        int option = (code >> (3*s)) & 7;
        int row = $urandom_range(1, 14);
        if (option >= 5)
          p = with_split(p, s, chance(40), row, base + option - 5);
        else if (option != 0) begin
          int size = $urandom_range(2);
          int offset = (size == 2) ? 0 : (size == 1) ? 2*$urandom_range(1) : $urandom_range(3);
          p = with_slot(p, s, chance(40), size, chance(50),
                        row*64 + ((base + option - 1) & 15)*4 + offset, $urandom);
        end
      end
      void'(push(p));
    end
    read_rows(1, 15);
    wait_idle();

    // Several slots on one word, served in slot order
    for (int i = 0; i < 300; i++) begin
      int base = addrs[$urandom_range(addrs.size() - 1)];
      slot_packet p = idle_packet();
      for (int s = 0; s < 4; s++)
        if (chance(85))
          p = with_slot(p, s, chance(50), $urandom_range(3), chance(50),
                        (base + $urandom_range(4) - 2) & 16'h3FFF, $urandom);
      void'(push(p));
    end
    wait_idle();
    check_counters(16'hFFFF);
  endtask

  task automatic test_random();
    start_up();
    fill_words(0, 4096);
    wait_idle();
    for (int i = 0; i < 2400; i++) begin
      if (i % 200 == 0)
        choose_hot();
      if (chance(8))
        void'(push(idle_packet()));
      else
        void'(push(random_packet(0)));
    end
    wait_idle();
    check_counters(16'hFFFF);
  endtask

  // Core traffic in the low half, DMA bursts in the high half, with backpressure
  task automatic test_random_dma();
    start_up();
    fill_words(0, 2048);
    for (int b = 0; b < 4; b++)
      void'(axi_write(b, 16'h2000 + b*16'h0800, 255, 3, INCR, STRB_FULL, cycle, cycle));
    wait_idle();
    aw_rate = 70;
    w_rate = 80;
    ar_rate = 70;
    bready_rate = 70;
    rready_rate = 60;
    for (int i = 0; i < 1500; i++) begin
      if (i % 150 == 0)
        choose_hot();
      void'(push(chance(5) ? idle_packet() : random_packet(1)));
    end
    while (core_busy()) begin
      if (axi_outstanding < 4)
        random_dma(16'h2000, 16'h4000);
      wait_cycles($urandom_range(6));
    end
    wait_idle();
    bready_rate = 100;
    rready_rate = 100;
    void'(axi_read(7, 16'h2000, 255, 3, INCR, cycle));
    wait_idle();
  endtask

  // A 16-beat write whose beats on banks 0 to 7 lose to split loads in every
  // cycle, so they wait for the forced grant, the last beat among them. Loads
  // granted from the first cycle of bvalid, a load issued in the cycle after
  // the B handshake and a read whose AR follows it must all see the new data.
  task automatic response_after_write(int row);
    int first_dw = row*8 + 1;
    slot_packet stream [$];
    int stream_id [$];
    int h;
    int bvalid_cycle;
    int handshake;
    int last_stall = -1;
    int checked = 0;
    int check_id;
    int read;
    logic [63:0] last_beat;
    wait_idle();
    h = axi_write(9, first_dw*8, 15, 3, INCR, STRB_FULL, cycle + 3, cycle + 3);
    wt_follow[h] = 1'b1;
    last_beat = wb_data[wt_base[h] + 15];
    for (int i = 0; i < 240; i++) begin
      slot_packet p = idle_packet();
      for (int s = 0; s < 4; s++)
        p = with_slot(p, s, 0, 2, 0, (row + i % 3)*64 + 8*s + $urandom_range(1, 3), 0);
      stream.push_back(p);
      stream_id.push_back(push(p));
    end

    // One load of the last beat goes ahead of the rest of the stream
    wait_begin("the B response of the 16-beat burst", 20000.0);
    while (wt_bcycle[h] < 0)
      @(posedge clk_core);
    wait_active = 1'b0;
    begin
      slot_packet p = with_slot(with_slot(idle_packet(), 0, 0, 2, 0, (row + 2)*64, 0),
                                1, 0, 2, 0, (row + 2)*64 + 4, 0);
      pkt_serial++;
      p.id = pkt_serial;
      check_id = pkt_serial;
      core_q.push_front(p);
    end
    wait_idle();
    bvalid_cycle = wt_bvis[h];
    handshake = wt_bcycle[h];

    // The last beat was held off by loads until its forced grant
    for (int c = bvalid_cycle - 1; c > bvalid_cycle - 40 && last_stall < 0; c--)
      if (stall_log.exists(c) && stall_log[c])
        last_stall = c;
    if (last_stall < 0)
      fail("no forced DMA grant in the 40 cycles before bvalid");

    // Stream loads granted from the bvalid cycle on, in the burst's doublewords
    foreach (stream[i]) begin
      int id = stream_id[i];
      if (!pkt_taken.exists(id) || pkt_taken[id] + 1 < bvalid_cycle)
        continue;
      for (int s = 0; s < 4; s++)
        for (int n = 0; n < 4; n++) begin
          int a = int'(stream[i].addr[14*s +: 14]) + n;
          int beat = (a >> 3) - first_dw;
          logic [7:0] got = pkt_data[id][32*s + 8*n +: 8];
          logic [7:0] want;
          if (beat < 0 || beat > 15)
            continue;
          want = wb_data[wt_base[h] + beat][8*(a & 7) +: 8];
          checked++;
          if (got != want)
            fail($sformatf("load taken in cycle %0d, bvalid in %0d, byte %04h: %02h, expected %02h",
                           pkt_taken[id], bvalid_cycle, a, got, want));
        end
    end
    if (checked == 0)
      fail("bench error: no stream load granted after bvalid");

    if (!pkt_taken.exists(check_id) || pkt_taken[check_id] != handshake + 1)
      fail("bench error: last-beat load not issued in the cycle after the B handshake");
    else if (pkt_data[check_id][63:0] != last_beat)
      fail($sformatf("load after the B handshake read %016h, expected %016h", pkt_data[check_id][63:0],
                     last_beat));

    // The read whose AR followed the handshake, checked against the written beats
    read = wt_read[h];
    for (int n = 0; n < 16; n++) begin
      int index = rt_base[read] + n;
      if (rx_mask[index] != '1 || rx_data[index] != wb_data[wt_base[h] + n])
        fail($sformatf("bench error: read after B expected %016h under mask %016h for beat %0d",
                       rx_data[index], rx_mask[index], n));
    end
  endtask

  task automatic test_dma();
    int h;
    int hs [$];
    int start;
    int accepted;
    int short_lens [4] = '{0, 1, 4, 15};
    int wrap_lens [4] = '{1, 3, 7, 15};
    start_up();

    // Single beats and INCR bursts of every size from unaligned starts
    for (int size = 0; size < 4; size++)
      foreach (short_lens[i]) begin
        int len = short_lens[i];
        h = axi_write($urandom_range(15), 16'h0100 + $urandom_range(16'h0E00), len, size, INCR,
                      STRB_NARROW, cycle, cycle);
        wt_follow[h] = 1'b1;
        wait_idle();
      end

    // Bursts longer than the buffer, read straight after their response
    h = axi_write(3, 16'h1000, 39, 3, INCR, STRB_FULL, cycle, cycle);
    wt_follow[h] = 1'b1;
    wait_idle();
    h = axi_write(4, 16'h1800, 255, 3, INCR, STRB_RANDOM, cycle, cycle);
    wt_follow[h] = 1'b1;
    wait_idle();

    // FIXED, WRAP of every legal length, and the cases handled as INCR
    h = axi_write(5, 16'h0208, 7, 3, FIXED, STRB_RANDOM, cycle, cycle);
    wt_follow[h] = 1'b1;
    wait_idle();
    foreach (wrap_lens[i]) begin
      int len = wrap_lens[i];
      for (int size = 2; size < 4; size++) begin
        int addr = 16'h0400 + 256*i + 8*size + (1 << size) * $urandom_range(len);
        h = axi_write(6, addr, len, size, WRAP, STRB_NARROW, cycle, cycle);
        wt_follow[h] = 1'b1;
        wait_idle();
      end
    end
    h = axi_write(7, 16'h0600, 2, 3, WRAP, STRB_FULL, cycle, cycle);
    wt_follow[h] = 1'b1;
    h = axi_write(8, 16'h0700, 5, 3, 3, STRB_FULL, cycle, cycle);
    wt_follow[h] = 1'b1;
    h = axi_write(9, 16'h0803, 5, 6, INCR, STRB_RANDOM, cycle, cycle);
    wt_follow[h] = 1'b1;
    h = axi_write(10, 16'h3FE8, 7, 3, INCR, STRB_FULL, cycle, cycle);
    wt_follow[h] = 1'b1;
    wait_idle();

    // Core loads see a burst as soon as its response is out
    for (int w = 16'h3FE8/4; w < 4096 + 4; w += 4) begin
      slot_packet p = idle_packet();
      for (int s = 0; s < 4; s++)
        p = with_slot(p, s, 0, 2, 0, ((w + s) & 4095)*4, $urandom);
      void'(push(p));
    end
    wait_idle();
    response_after_write(200);
    response_after_write(203);

    // W beats ahead of their AW fill the write buffer exactly
    start = cycle;
    h = axi_write(11, 16'h0A00, 29, 3, INCR, STRB_FULL, start + 60, start);
    wt_follow[h] = 1'b1;
    while (cycle < start + 58)
      @(posedge clk_core);
    if (wt_wcount[h] != DMA_DEPTH)
      fail($sformatf("%0d W beats taken ahead of AW, buffer holds %0d", wt_wcount[h], DMA_DEPTH));
    if (w_hs_last > start + 40)
      fail("W beats still taken with the write buffer full");
    wait_idle();

    // Random backpressure on both response channels, IDs in order
    bready_rate = 40;
    rready_rate = 40;
    aw_rate = 60;
    w_rate = 70;
    ar_rate = 60;
    for (int i = 0; i < 12; i++) begin
      h = axi_write($urandom_range(15), 16'h1000 + 128*i, $urandom_range(20), 3, INCR,
                    STRB_RANDOM, cycle, cycle);
      void'(axi_read($urandom_range(15), 16'h1800 + 64*i, $urandom_range(40), 3, INCR, cycle));
    end
    void'(axi_read(12, 16'h1000, 255, 3, INCR, cycle));
    wait_idle();
    aw_rate = 100;
    w_rate = 100;
    ar_rate = 100;

    // rready held low stops reads without loss, and writes go on
    rready_rate = 0;
    bready_rate = 100;
    h = axi_read(13, 16'h1800, 39, 3, INCR, cycle);
    wait_cycles(30);
    h = axi_write(14, 16'h0C00, 15, 3, INCR, STRB_FULL, cycle, cycle);
    start = cycle;
    while (wt_bcycle[h] < 0 && cycle < start + 200)
      @(posedge clk_core);
    if (wt_bcycle[h] < 0)
      fail("write burst stuck behind a stopped read channel");
    rready_rate = 100;
    wait_idle();

    // bready held low: four responses wait, then AW stops
    bready_rate = 0;
    start = aw_hs_count;
    for (int i = 0; i < 8; i++)
      void'(axi_write(i, 16'h0E00 + 8*i, 0, 3, INCR, STRB_FULL, cycle, cycle));
    wait_cycles(60);
    accepted = aw_hs_count - start;
    if (accepted < 4 || accepted > 6)
      fail($sformatf("%0d AW taken with bready low", accepted));
    if (!axi_bvalid)
      fail("no write response waiting with bready low");
    wait_cycles(20);
    if (aw_hs_count - start != accepted)
      fail("AW taken while four responses wait");
    bready_rate = 100;
    wait_idle();

    // AW with no W data: a bounded number is held
    start = aw_hs_count;
    hs.delete();
    for (int i = 0; i < 4; i++)
      hs.push_back(axi_write(i, 16'h0F00 + 64*i, 3, 3, INCR, STRB_FULL, cycle, cycle + 40));
    wait_cycles(30);
    accepted = aw_hs_count - start;
    if (accepted < 2 || accepted > 3)
      fail($sformatf("%0d AW taken with no W data", accepted));
    wait_idle();

    // Back-to-back bursts sustain a beat a cycle
    hs.delete();
    for (int i = 0; i < 4; i++)
      hs.push_back(axi_write(i, 16'h2000 + 128*i, 15, 3, INCR, STRB_FULL, cycle, cycle));
    wait_idle();
    if (wb_hs[wt_base[hs[3]] + 15] - wb_hs[wt_base[hs[0]]] != 63)
      fail($sformatf("64 W beats took %0d cycles",
                     wb_hs[wt_base[hs[3]] + 15] - wb_hs[wt_base[hs[0]]] + 1));
    hs.delete();
    for (int i = 0; i < 4; i++)
      hs.push_back(axi_read(i, 16'h2000 + 128*i, 15, 3, INCR, cycle));
    wait_idle();
    if (rx_cycle[rt_base[hs[3]] + 15] - rx_cycle[rt_base[hs[0]]] != 63)
      fail($sformatf("64 R beats took %0d cycles",
                     rx_cycle[rt_base[hs[3]] + 15] - rx_cycle[rt_base[hs[0]]] + 1));

    // Reads and writes in flight together take the lanes in turn, so neither waits for the other
    start = cycle;
    h = axi_write(1, 16'h2400, 31, 3, INCR, STRB_FULL, cycle, cycle);
    void'(axi_read(2, 16'h2000, 31, 3, INCR, cycle));
    wait_idle();
    if (cycle - start > 64 + 24)
      fail($sformatf("32 write and 32 read beats took %0d cycles", cycle - start));
    start = cycle;
    void'(axi_write(3, 16'h2800, 95, 3, INCR, STRB_FULL, cycle, cycle));
    h = axi_read(4, 16'h2000, 15, 3, INCR, cycle);
    wait_idle();
    if (rt_done[h] - start > 2*16 + 20)
      fail($sformatf("16-beat read beside a long write took %0d cycles", rt_done[h] - start));
    start = cycle;
    void'(axi_read(5, 16'h2800, 95, 3, INCR, cycle));
    h = axi_write(6, 16'h2000, 15, 3, INCR, STRB_FULL, cycle, cycle);
    wait_idle();
    if (wt_bcycle[h] - start > 2*16 + 20)
      fail($sformatf("16-beat write beside a long read took %0d cycles", wt_bcycle[h] - start));
  endtask

  // A DMA beat with one lane starved by slot 0 loads and a core store to its other word
  task automatic split_attempt(int row, bit blocked_high, int store_index, int cal_offset,
                               output int offset);
    int w_blocked = row*16 + (blocked_high ? 1 : 0);
    int w_other = row*16 + (blocked_high ? 0 : 1);
    logic [31:0] x_blocked = $urandom;
    logic [31:0] x_other = $urandom;
    logic [31:0] y_other = $urandom;
    logic [31:0] d_blocked;
    logic [31:0] d_other;
    int ids [$];
    int store_id = -1;
    int h;
    int t0;
    int w_cycle;
    int forced = -1;
    int stalls = 0;
    int store_grant = -1;
    int check_id;
    logic [31:0] want;

    void'(push(with_slot(with_slot(idle_packet(), 0, 1, 2, 0, w_blocked*4, x_blocked),
                         1, 1, 2, 0, w_other*4, x_other)));
    wait_idle();
    @(posedge clk_core);
    t0 = cycle;
    h = axi_write(2, row*64, 0, 3, INCR, STRB_FULL, t0 + 2, t0 + 6);
    d_blocked = blocked_high ? wb_data[wt_base[h]][63:32] : wb_data[wt_base[h]][31:0];
    d_other = blocked_high ? wb_data[wt_base[h]][31:0] : wb_data[wt_base[h]][63:32];
    for (int i = 0; i < 36; i++) begin
      slot_packet p = with_slot(idle_packet(), 0, 0, 2, 0, w_blocked*4, $urandom);
      if (i == store_index)
        p = with_slot(p, 1, 1, 2, 0, w_other*4, y_other);
      ids.push_back(push(p));
      if (i == store_index)
        store_id = ids[i];
    end
    wait_idle();

    w_cycle = wb_hs[wt_base[h]];
    for (int c = t0; c < t0 + 60; c++)
      if (stall_log.exists(c) && stall_log[c]) begin
        stalls++;
        forced = c;
      end
    offset = forced - w_cycle;
    if (stalls != 1)
      fail($sformatf("%0d stall cycles while one DMA beat waited, expected 1", stalls));
    if (cal_offset >= 0 && offset != cal_offset)
      fail($sformatf("forced DMA grant %0d cycles after its W beat, before %0d", offset, cal_offset));
    if (wt_bvis[h] <= forced)
      fail("write response before the starved lane was granted");

    // Loads granted before the forced grant see the old word
    foreach (ids[i]) begin
      int g = pkt_taken[ids[i]] + 1 + pkt_k[ids[i]];
      want = (g > forced) ? d_blocked : x_blocked;
      if (pkt_data[ids[i]][31:0] != want)
        fail($sformatf("blocked-word load granted in cycle %0d read %08h, expected %08h (forced %0d)",
                       g, pkt_data[ids[i]][31:0], want, forced));
    end

    // The free lane was granted in cycle forced-8, so a later store must survive
    want = d_other;
    if (store_id > 0) begin
      store_grant = pkt_taken[store_id] + 1 + pkt_k[store_id];
      if (store_grant >= forced - 7)
        want = y_other;
    end
    check_id = push(with_slot(with_slot(idle_packet(), 0, 0, 2, 0, w_other*4, 0),
                              1, 0, 2, 0, w_blocked*4, 0));
    wait_idle();
    if (pkt_data[check_id][31:0] != want)
      fail($sformatf("word %0d holds %08h, expected %08h (store granted %0d, forced %0d)",
                     w_other, pkt_data[check_id][31:0], want, store_grant, forced));
    if (pkt_data[check_id][63:32] != d_blocked)
      fail($sformatf("word %0d holds %08h, expected DMA data %08h",
                     w_blocked, pkt_data[check_id][63:32], d_blocked));
    set_word(w_other, want);
    set_word(w_blocked, d_blocked);
  endtask

  task automatic test_dma_split_grant();
    int cal;
    int first_cal = 0;
    int offset;
    int row = 8;
    start_up();
    for (int high = 1; high >= 0; high--) begin
      split_attempt(row++, high, -1, -1, cal);
      if (high)
        first_cal = cal;
      else if (cal != first_cal)
        fail($sformatf("forced grant %0d cycles after W with the low lane starved, %0d with the high",
                       cal, first_cal));
      if (high)
        $display("FIGURE dma_forced_grant_cycles_high %0d", cal);
      else
        $display("FIGURE dma_forced_grant_cycles_low %0d", cal);
      // Index of the store packet relative to the forced grant, from 11 cycles before to one after
      for (int d = -11; d <= 1; d++) begin
        split_attempt(row++, high, cal + 5 + d, cal, offset);
      end
    end
    check_counters(16'hFFFF);
  endtask

  // Slot 0 store and slot 1 load of one word, with a forced DMA write falling around them
  task automatic forced_attempt(int row, int p_index, int cal_offset, output int offset);
    int wx = row*16 + 2;
    logic [31:0] x = $urandom;
    logic [31:0] s0 = $urandom;
    logic [31:0] d;
    int ids [$];
    int p_id = -1;
    int h;
    int t0;
    int forced;
    int stalls = 0;
    int last_stall = -1;
    int tp;
    int g_s0;
    int g_s1;
    logic [31:0] want;
    logic [31:0] final_word;

    void'(push(with_slot(idle_packet(), 0, 1, 2, 0, wx*4, x)));
    wait_idle();
    @(posedge clk_core);
    t0 = cycle;
    h = axi_write(3, row*64 + 8, 0, 3, INCR, STRB_FULL, t0 + 2, t0 + 6);
    d = wb_data[wt_base[h]][31:0];
    for (int i = 0; i < 36; i++) begin
      slot_packet p;
      if (i == p_index)
        p = with_slot(with_slot(idle_packet(), 0, 1, 2, 0, wx*4, s0), 1, 0, 2, 0, wx*4, 0);
      else
        p = with_slot(idle_packet(), 0, 0, 2, 0, wx*4, 0);
      ids.push_back(push(p));
      if (i == p_index)
        p_id = ids[i];
    end
    wait_idle();

    for (int c = t0; c < t0 + 60; c++)
      if (stall_log.exists(c) && stall_log[c])
        stalls++;
    offset = -1;
    if (cal_offset < 0) begin
      for (int c = t0; c < t0 + 60; c++)
        if (stall_log.exists(c) && stall_log[c])
          last_stall = c;
      forced = last_stall;
      offset = forced - wb_hs[wt_base[h]];
      if (stalls != 1)
        fail($sformatf("%0d stall cycles while one DMA beat waited, expected 1", stalls));
    end else begin
      forced = wb_hs[wt_base[h]] + cal_offset;
      if (p_id > 0 && stalls != 2)
        fail($sformatf("%0d stall cycles with one same-bank packet and one forced grant", stalls));
    end

    // Grant order on the word: x, then the slot 0 store and the DMA write in either order
    g_s0 = -2000000;
    g_s1 = -2000000;
    if (p_id > 0) begin
      tp = pkt_taken[p_id];
      g_s0 = (forced == tp + 1) ? tp + 2 : tp + 1;
      g_s1 = tp + 1 + pkt_k[p_id];
      if (pkt_k[p_id] != ((forced == tp + 1 || forced == tp + 2) ? 2 : 1))
        fail($sformatf("same-word packet stalled %0d cycles, forced grant in cycle %0d, taken %0d",
                       pkt_k[p_id], forced, tp));
      want = word_at(g_s1, x, g_s0, s0, forced, d);
      if (pkt_data[p_id][63:32] != want)
        fail($sformatf("slot 1 load read %08h, expected %08h (slot 0 store %0d, DMA %0d, load %0d)",
                       pkt_data[p_id][63:32], want, g_s0, forced, g_s1));
    end
    foreach (ids[i]) begin
      if (ids[i] != p_id) begin
        int g = pkt_taken[ids[i]] + 1 + pkt_k[ids[i]];
        want = word_at(g, x, g_s0, s0, forced, d);
        if (pkt_data[ids[i]][31:0] != want)
          fail($sformatf("load granted in cycle %0d read %08h, expected %08h", g,
                         pkt_data[ids[i]][31:0], want));
      end
    end
    final_word = word_at(1 << 30, x, g_s0, s0, forced, d);
    begin
      int check_id = push(with_slot(idle_packet(), 0, 0, 2, 0, wx*4, 0));
      wait_idle();
      if (pkt_data[check_id][31:0] != final_word)
        fail($sformatf("word holds %08h, expected %08h (slot 0 store %0d, DMA %0d)",
                       pkt_data[check_id][31:0], final_word, g_s0, forced));
    end
    set_word(wx, final_word);
  endtask

  function automatic logic [31:0] word_at(int g, logic [31:0] x, int g_a, logic [31:0] a,
                                         int g_b, logic [31:0] b);
    logic [31:0] value = x;
    int best = -1000000;
    if (g_a < g && g_a > best) begin
      value = a;
      best = g_a;
    end
    if (g_b < g && g_b > best)
      value = b;
    return value;
  endfunction

  // Slot 0 held off bank 2 by a forced DMA write, then meeting another slot there
  task automatic forced_pair_attempt(int row, int second, int relation, int p_index, int cal_offset);
    int wx = row*16 + 2;
    int near = row + 64;
    int far = row + 128;
    bit wr = 1'($urandom);
    slot_packet pair;
    int p_id = -1;
    int h;
    int t0;
    int forced;
    int tp;
    int stalls = 0;

    void'(push(with_slot(idle_packet(), 0, 1, 2, 0, wx*4, $urandom)));
    void'(push(with_slot(with_slot(with_slot(with_slot(idle_packet(),
            0, 1, 2, 0, near*64 + 4, $urandom), 1, 1, 2, 0, near*64 + 8, $urandom),
            2, 1, 2, 0, far*64 + 4, $urandom), 3, 1, 2, 0, far*64 + 8, $urandom)));
    wait_idle();

    // Same: both split over banks 1 and 2. Below: slot 0's lane 1 on the
    // other's lane 0 in bank 2. Above: slot 0's lane 0 on the other's lane 1.
    pair = idle_packet();
    case (relation)
      0: begin
        pair = with_split(pair, 0, wr, near, 1);
        pair = with_split(pair, second, !wr, far, 1);
      end
      1: begin
        pair = with_split(pair, 0, wr, near, 1);
        pair = with_word(pair, second, !wr, far, 2);
      end
      default: begin
        pair = with_word(pair, 0, wr, near, 2);
        pair = with_split(pair, second, !wr, far, 1);
      end
    endcase

    @(posedge clk_core);
    t0 = cycle;
    h = axi_write(3, row*64 + 8, 0, 3, INCR, STRB_FULL, t0 + 2, t0 + 6);
    for (int i = 0; i < 36; i++) begin
      int id = push((i == p_index) ? pair : with_slot(idle_packet(), 0, 0, 2, 0, wx*4, 0));
      if (i == p_index)
        p_id = id;
    end
    wait_idle();

    // One stall from the forced grant and one from the pair, or two on the pair
    for (int c = t0; c < t0 + 60; c++)
      if (stall_log.exists(c) && stall_log[c])
        stalls++;
    forced = wb_hs[wt_base[h]] + cal_offset;
    tp = pkt_taken[p_id];
    if (stalls != 2)
      fail($sformatf("%0d stall cycles with a slot pair and one forced grant, expected 2", stalls));
    if (pkt_k[p_id] != ((forced == tp + 1 || forced == tp + 2) ? 2 : 1))
      fail($sformatf("slots 0 and %0d, relation %0d: %0d stall cycles, forced grant in cycle %0d, taken %0d",
                     second, relation, pkt_k[p_id], forced, tp));
    read_rows(near, 1);
    read_rows(far, 1);
    wait_idle();
  endtask

  task automatic test_forced_dma();
    int cal;
    int cal2;
    int offset;
    int row = 20;
    start_up();
    forced_attempt(row++, -1, -1, cal);
    forced_attempt(row++, -1, -1, cal2);
    if (cal != cal2)
      fail($sformatf("forced grant timing not repeatable: %0d and %0d", cal, cal2));
    // Place the pair so that its first cycle falls from three before to two after the forced grant
    for (int d = -3; d <= 2; d++)
      forced_attempt(row++, cal + 5 + d, cal, offset);

    // Every slot against slot 0, whose lane meets it only after the forced grant
    for (int second = 1; second < 4; second++)
      for (int relation = 0; relation < 3; relation++)
        for (int d = -1; d <= 1; d++)
          forced_pair_attempt(row++, second, relation, cal + 5 + d, cal);
    check_counters(16'hFFFF);
  endtask

  // Loads and stores to every bank that changes, in each core cycle around one update
  task automatic enable_step(logic [15:0] enables, int first_row);
    logic [15:0] changed = held_model ^ enables;
    int banks [$];
    for (int b = 0; b < 16; b++)
      if (changed[b])
        banks.push_back(b);
    if (banks.size() == 0)
      fail("bench error: enable step changes no bank");
    for (int i = 0; i < 81; i++)
      ring_q.push_back(ring_cmd(1, 0, 0, (i < 16) ? enables[i] : 1'($urandom), 0));
    ring_wait_idle();
    for (int i = 0; i < 48; i++) begin
      slot_packet p = idle_packet();
      for (int s = 0; s < 4 && s < banks.size(); s++)
        p = with_word(p, s, 1'((i + s) & 1), first_row + i, banks[(i + s) % banks.size()]);
      void'(push(p));
    end
    wait_cycles(14);
    ring_q.push_back(ring_cmd(0, 0, 1, 0, 0));
    wait_idle();
  endtask

  task automatic test_ring();
    logic [80:0] got;
    logic [15:0] e1 = 16'hA5C3;
    logic [15:0] e2 = 16'h3CF0;
    logic [15:0] e3 = 16'hF00F;
    logic [15:0] e4 = 16'hFE7F;
    start_up();
    fill_words(0, 70*16);
    wait_idle();
    wait_counters_settled();
    ring_check(16'hFFFF, 1, '0, 1, 1, got);

    // Disable a pattern and check it against traffic, core and DMA
    ring_access(0, '0, 0, 0, 1, {65'($urandom), e1}, 1, got);
    if (got[15:0] != 16'hFFFF)
      fail($sformatf("enables read %04h before the first update", got[15:0]));
    wait_ring_cycles(2);
    ring_check(e1, 1, '0, 0, 0, got);
    bank_sweep(3);
    bank_sweep(4);
    wait_idle();
    void'(axi_write(1, 5*64, 7, 3, INCR, STRB_FULL, cycle, cycle));
    wait_idle();
    void'(axi_read(2, 5*64, 7, 3, INCR, cycle));
    void'(axi_read(3, 3*64, 15, 3, INCR, cycle));
    wait_idle();

    // Update in the same cycle as a shift takes the bits from before the shift
    for (int i = 0; i < 81; i++)
      ring_q.push_back(ring_cmd(1, 0, 0, (i < 16) ? e2[i] : 1'($urandom), 0));
    ring_q.push_back(ring_cmd(1, 0, 1, 1'($urandom), 0));
    ring_wait_idle();
    wait_ring_cycles(2);
    ring_check(e2, 1, '0, 0, 0, got);
    bank_sweep(3);
    bank_sweep(5);
    wait_idle();

    // Update in the same cycle as a capture: the capture reads the old held enables
    for (int i = 0; i < 81; i++)
      ring_q.push_back(ring_cmd(1, 0, 0, (i < 16) ? e3[i] : 1'($urandom), 0));
    begin
      ring_cmd_t c = ring_cmd(0, 1, 1, 0, 0);
      ring_q.push_back(c);
    end
    for (int i = 0; i < 81; i++)
      ring_q.push_back(ring_cmd(1, 0, 0, 1'($urandom), 0));
    ring_wait_idle();
    wait_ring_cycles(2);
    ring_check(e3, 1, '0, 0, 0, got);
    bank_sweep(4);
    bank_sweep(6);
    wait_idle();

    // Stores to bank 7 every cycle while its enable is switched off
    for (int i = 0; i < 81; i++)
      ring_q.push_back(ring_cmd(1, 0, 0, (i < 16) ? e4[i] : 1'($urandom), 0));
    ring_wait_idle();
    for (int i = 0; i < 60; i++)
      void'(push(with_slot(with_slot(idle_packet(), 0, 1, 2, 0, (10 + i)*64 + 7*4, $urandom),
                           1, 1, 2, 0, (10 + i)*64 + 8*4, $urandom)));
    wait_cycles(12);
    ring_q.push_back(ring_cmd(0, 0, 1, 0, 0));
    wait_idle();
    ring_set_enables(16'hFFFF);
    for (int i = 0; i < 60; i++)
      void'(push(with_slot(with_slot(idle_packet(), 2, 0, 2, 0, (10 + i)*64 + 7*4, 0),
                           3, 0, 2, 0, (10 + i)*64 + 8*4, 0)));
    bank_sweep(3);
    bank_sweep(4);
    bank_sweep(5);
    bank_sweep(6);
    void'(axi_read(4, 5*64, 7, 3, INCR, cycle));
    wait_idle();

    // Both directions on four banks at each of four updates, then the stores read back
    enable_step(held_model ^ 16'h4884, 12);
    enable_step(held_model ^ 16'h10A4, 12);
    enable_step(held_model ^ 16'h4A01, 12);
    enable_step(16'hFFFF, 12);
    read_rows(12, 48);
    wait_idle();

    // The read competed with the sweeps for banks, so forced grants may have counted
    check_counters(16'hFFFF);
  endtask

  task automatic test_ring_counters();
    logic [80:0] got;
    logic [63:0] previous;
    int h;
    int stalls;
    int t0;
    start_up();
    wait_counters_settled();
    ring_check(16'hFFFF, 1, '0, 1, 1, got);

    // Four slots on one bank: slots 1 to 3 lose 1, 2 and 3 cycles a packet
    for (int i = 0; i < 40; i++) begin
      slot_packet p = idle_packet();
      for (int s = 0; s < 4; s++)
        p = with_slot(p, s, chance(50), 2, 0, ((4*i + s) << 6) | (5 << 2), $urandom);
      void'(push(p));
    end
    choose_hot();
    for (int i = 0; i < 200; i++)
      void'(push(random_packet(0)));
    wait_idle();
    check_counters(16'hFFFF);
    previous = counters_now();
    if (previous[31:16] < 40 || previous[47:32] < 80 || previous[63:48] < 120)
      fail("bench error: too few conflicts generated");
    ring_check(16'hFFFF, 1, previous, 0, 0, got);

    // Slot 0 loses only to a forced DMA grant
    @(posedge clk_core);
    t0 = cycle;
    h = axi_write(1, 30*64 + 8, 0, 3, INCR, STRB_FULL, t0 + 2, t0 + 4);
    for (int i = 0; i < 30; i++)
      void'(push(with_slot(idle_packet(), 0, 0, 2, 0, 30*64 + 8, 0)));
    wait_idle();
    stalls = 0;
    for (int c = t0; c < t0 + 50; c++)
      if (stall_log.exists(c) && stall_log[c])
        stalls++;
    if (stalls != 1)
      fail($sformatf("%0d stall cycles from one starved DMA beat", stalls));
    cnt_model[0] += 16'(stalls);
    cnt_exact = 1'b1;
    check_counters(16'hFFFF);
    previous = counters_now();

    // Core in reset: the ring runs on, keeps the last snapshot and stops reporting fresh
    #(2.9);
    core_reset_assert();
    wait_ring_cycles(9);
    ring_check(16'hFFFF, 1, previous, 0, 0, got);
    wait_ring_cycles(3);
    ring_check(16'hFFFF, 1, previous, 1, 0, got);
    #(4.1);
    core_reset_release();
    wait_recovered();
    check_counters(16'hFFFF);

    // Fresh counts at every phase of clk_ring against clk_core, one long ring cycle at a time
    for (int step = 0; step < 10; step++) begin
      ring_slip = 0.8;
      wait_ring_cycles(2);
      for (int i = 0; i < 3; i++)
        void'(push(with_word(with_word(idle_packet(), 0, 0, 20 + i, 9), 2 + i%2, 1, 30 + i, 9)));
      wait_idle();
      check_counters(16'hFFFF);
    end

    // More conflicts, then the core clock stopped
    for (int i = 0; i < 30; i++)
      void'(push(random_packet(0)));
    wait_idle();
    check_counters(16'hFFFF);
    @(posedge clk_core);
    core_clock_run = 1'b0;
    wait_ring_cycles(9);
    ring_check(16'hFFFF, cnt_exact, counters_now(), 0, 0, got);
    wait_ring_cycles(2);
    ring_check(16'hFFFF, cnt_exact, counters_now(), 1, 0, got);
    core_clock_run = 1'b1;
    wait_cycles(4);
    for (int i = 0; i < 30; i++)
      void'(push(random_packet(0)));
    wait_idle();
    check_counters(16'hFFFF);
  endtask

  // ALONE puts one slot on slot 0's bank and the others on banks of their
  // own, so only that slot loses a cycle. In FOUR_WAY all slots share a bank
  // and slots 1 to 3 lose 1, 2 and 3 cycles in four. JOINT splits slot 0 over
  // banks b and b+1 with slot 1 on b and slot 2 on b+1, so slots 1 and 2 each
  // lose one cycle in two.
  function automatic slot_packet conflict_packet(int kind, int slot, int serial);
    slot_packet p = idle_packet();
    int bank = serial & 15;
    int row = 4*serial;
    case (kind)
      ALONE:
        for (int s = 0; s < 4; s++)
          p = with_word(p, s, chance(50), row + s, (s == 0 || s == slot) ? bank : bank + 4*s);
      FOUR_WAY:
        for (int s = 0; s < 4; s++)
          p = with_word(p, s, chance(50), row + s, bank);
      default: begin
        p = with_split(p, 0, chance(50), row, bank);
        p = with_word(p, 1, chance(50), row + 1, bank);
        p = with_word(p, 2, chance(50), row + 2, bank + 1);
        p = with_word(p, 3, chance(50), row + 3, bank + 8);
      end
    endcase
    return p;
  endfunction

  // The queue is topped up as it drains to keep the port busy
  task automatic conflict_packets(int kind, int slot, int count);
    int pushed = 0;
    while (pushed < count) begin
      while (core_q.size() >= 32)
        @(posedge clk_core);
      for (int n = 0; n < 32 && pushed < count; n++) begin
        core_q.push_back(conflict_packet(kind, slot, pushed));
        pushed++;
      end
    end
    wait_idle();
  endtask

  // Write beats at one doubleword of banks 6 and 7 while slot 0 asks for bank
  // 6 in every cycle. Each beat is refused for eight cycles, wins by force in
  // the ninth and stalls slot 0 once, which is the only way slot 0 can lose.
  task automatic forced_grants(int beats);
    int issued = 0;
    int serial = 0;
    int first = cycle;
    int last_stall = -1;
    int stalls = 0;
    int early = 0;
    while (issued < beats || axi_outstanding != 0) begin
      if (issued < beats && axi_outstanding < 4) begin
        int len = (beats - issued < 16) ? beats - issued : 16;
        void'(axi_write(7, 40*64 + 6*4, len - 1, 3, FIXED, STRB_FULL, cycle, cycle));
        issued += len;
      end
      while (core_q.size() < 8) begin
        slot_packet p = idle_packet();
        p = with_word(p, 0, chance(50), 48 + serial % 16, 6);
        p = with_word(p, 1, chance(50), $urandom_range(255), 9);
        p = with_word(p, 2, chance(50), $urandom_range(255), 12);
        p = with_word(p, 3, chance(50), $urandom_range(255), 15);
        core_q.push_back(p);
        serial++;
      end
      @(posedge clk_core);
    end
    wait_idle();

    // Stall cycles are slot 0's refusals
    for (int c = first; c < cycle; c++)
      if (stall_log.exists(c)) begin
        if (stall_log[c]) begin
          if (last_stall >= 0 && c - last_stall < 9)
            early++;
          last_stall = c;
          stalls++;
        end
        stall_log.delete(c);
      end
    if (stalls != beats)
      fail($sformatf("%0d stall cycles from %0d DMA beats held off by slot 0", stalls, beats));
    if (early != 0)
      fail($sformatf("%0d forced grants less than nine cycles after the one before", early));
    cnt_model[0] += 16'(stalls);
    cnt_exact = 1'b1;
  endtask

  // One slot's counter at 65535, read through the ring, then one conflict
  // that changes only that counter
  task automatic slot_wrap(int slot);
    logic [63:0] after_wrap;
    if (!cnt_exact || cnt_model[slot] != 16'hFFFF)
      fail($sformatf("bench error: slot %0d count %0d before its wrap", slot, cnt_model[slot]));
    check_counters(16'hFFFF);
    after_wrap = counters_now();
    after_wrap[16*slot +: 16] = 16'h0000;
    if (slot == 0)
      forced_grants(1);
    else
      conflict_packets(ALONE, slot, 1);
    if (counters_now() != after_wrap)
      fail($sformatf("bench error: counters %016h after slot %0d's wrap", counters_now(), slot));
    check_counters(16'hFFFF);
    $display("counter_wrap: slot %0d wrapped at core cycle %0d", slot, cycle);
  endtask

  // Slots 3, 2 and 1 through their wraps, from whatever counts the run has
  // reached. Slot 1 loses at most one cycle in a packet of two, so the JOINT
  // packets that bring it to 65535 set the pace and take slot 2 along.
  task automatic counter_wrap();
    int start = cycle;
    int joint;

    // Slot 3, its distance to 65535 first made a multiple of three
    while ((16'hFFFF - cnt_model[3]) % 3 != 0)
      conflict_packets(ALONE, 3, 1);
    conflict_packets(FOUR_WAY, 0, (16'hFFFF - cnt_model[3]) / 3);
    slot_wrap(3);
    conflict_packets(FOUR_WAY, 0, 5);

    // Slot 2, with slot 1 held short of 65535
    joint = 16'hFFFF - int'(cnt_model[1]) - 1;
    if (joint > 16'hFFFF - int'(cnt_model[2]))
      joint = 16'hFFFF - int'(cnt_model[2]);
    conflict_packets(JOINT, 0, joint);
    conflict_packets(ALONE, 2, 16'hFFFF - int'(cnt_model[2]));
    slot_wrap(2);

    // Slot 1, while slot 2 counts on from 0
    conflict_packets(JOINT, 0, 16'hFFFF - int'(cnt_model[1]));
    slot_wrap(1);

    // Counting goes on
    conflict_packets(FOUR_WAY, 0, 5);
    check_counters(16'hFFFF);
    $display("counter_wrap: %0d core cycles from the first conflict packet, %0d in all", cycle - start, cycle);
  endtask

  task automatic test_counter_wrap();
    logic [80:0] got;
    start_up();
    wait_counters_settled();
    ring_check(16'hFFFF, 1, '0, 1, 1, got);
    counter_wrap();
  endtask

  // Slot 0 through its wrap in about 590,000 cycles, too long for the sign-off runs
  task automatic test_counter_wrap_slot0();
    logic [80:0] got;
    int start;
    start_up();
    wait_counters_settled();
    ring_check(16'hFFFF, 1, '0, 1, 1, got);

    // Counts on slots 1 to 3 that slot 0's wrap must leave alone
    conflict_packets(FOUR_WAY, 0, 40);
    start = cycle;
    forced_grants(16'hFFFF - int'(cnt_model[0]));
    slot_wrap(0);
    $display("counter_wrap_slot0: %0d core cycles for 65,536 forced grants", cycle - start);

    // Counting goes on, and the doubleword holds the last beat
    forced_grants(3);
    conflict_packets(FOUR_WAY, 0, 5);
    void'(push(with_word(with_word(idle_packet(), 0, 0, 40, 6), 1, 0, 40, 7)));
    wait_idle();
    check_counters(16'hFFFF);
  endtask

  // A stalled packet and DMA bursts in flight when rst_core_n falls
  task automatic core_reset_case(realtime low_ns, bit stalled);
    logic [80:0] got;
    int first_id;
    int h;
    for (int i = 0; i < 400; i++)
      void'(push(random_packet(1)));
    void'(axi_write(1, 16'h2200, 63, 3, INCR, STRB_FULL, cycle, cycle));
    void'(axi_read(2, 16'h2000, 63, 3, INCR, cycle));
    wait_cycles(90);
    if (stalled) begin
      core_q.delete();
      void'(push(with_slot(with_slot(with_slot(with_slot(idle_packet(),
              0, 1, 2, 0, 16'h0140, $urandom), 1, 0, 2, 0, 16'h0180, 0),
              2, 1, 2, 0, 16'h01C0, $urandom), 3, 0, 2, 0, 16'h0240, 0)));
      for (int n = 0; n < 50 && !stall; n++)
        @(negedge clk_core);
      if (!stall)
        fail("bench error: no stalled packet to reset");
      #(1.3);
    end else begin
      @(negedge clk_core);
      #(2.1);
    end
    core_reset_assert();

    // The ring keeps working meanwhile
    ring_check(held_model, 0, '0, 0, 0, got);
    #(low_ns);

    // An access and a burst waiting from the first cycle after the reset ends
    core_reset_release();
    first_id = push(with_slot(with_slot(with_slot(idle_packet(), 0, 1, 2, 0, 16'h0300, $urandom),
                                        1, 0, 2, 0, 16'h0300, 0), 2, 0, 1, 1, 16'h0306, 0));
    h = axi_write(3, 16'h2100, 3, 3, INCR, STRB_FULL, cycle, cycle);
    wt_follow[h] = 1'b1;
    wait_recovered();
    wait_idle();
    if (!pkt_taken.exists(first_id))
      fail("packet held across the reset release was not taken");
    else if (pkt_taken[first_id] != recovery_end_cycle)
      fail($sformatf("packet held from the reset release taken in cycle %0d, stall fell in %0d",
                     pkt_taken[first_id], recovery_end_cycle));
  endtask

  // Stores stream to a few words while rst_core_n falls at the given time after
  // a rising edge. Afterwards only the words of stores in flight may have changed.
  task automatic reset_during_stores(int row, realtime phase);
    int words [6];
    int lost = 0;
    fill_words((row - 1)*16, 96);
    wait_idle();
    for (int i = 0; i < 6; i++)
      words[i] = (row + 1 + i/3)*16 + $urandom_range(15);
    for (int i = 0; i < 60; i++) begin
      slot_packet p = idle_packet();
      for (int s = 0; s < 4; s++)
        if (chance(80))
          p = with_slot(p, s, chance(70), $urandom_range(2), chance(50),
                        words[$urandom_range(5)]*4 + $urandom_range(3), $urandom);
      void'(push(p));
    end
    wait_cycles($urandom_range(12, 30));
    @(posedge clk_core);
    #(phase);
    core_reset_assert();
    wait_cycles($urandom_range(4, 9));
    #(period * $urandom_range(5, 95) / 100.0);
    core_reset_release();
    wait_recovered();

    // Bytes the bench gave up must belong to the streamed words or their split neighbours
    for (int a = (row - 1)*64; a < (row + 5)*64; a++)
      if (!known[a]) begin
        bit listed = 1'b0;
        foreach (words[i])
          if ((a >> 2) == words[i] || (a >> 2) == words[i] + 1)
            listed = 1'b1;
        if (!listed)
          fail($sformatf("bench error: byte %04h lost in a core reset but never stored to", a));
        lost++;
      end
    if (lost > 32)
      fail($sformatf("bench error: %0d bytes lost in one core reset", lost));

    // Read back through both ports
    read_rows(row - 1, 6);
    void'(axi_read(6, (row - 1)*64, 47, 3, INCR, cycle));
    wait_idle();
  endtask

  task automatic test_core_reset();
    logic [80:0] got;
    realtime phases [$];
    start_up();
    fill_words(0, 2048);
    for (int b = 0; b < 2; b++)
      void'(axi_write(b, 16'h2000 + b*16'h0400, 127, 3, INCR, STRB_FULL, cycle, cycle));
    wait_idle();
    choose_hot();
    aw_rate = 80;
    bready_rate = 70;
    rready_rate = 70;

    core_reset_case(600.0, 0);
    core_reset_case(200.0, 1);
    $display("FIGURE core_reset_recovery_cycles %0d", recovery_cycles);
    bready_rate = 100;
    rready_rate = 100;

    // Reset falling across the whole cycle, down to a few picoseconds before the edge
    phases = '{0.004, 0.9, half - 0.3, half + 0.45, period - 1.1, period - 0.15, period - 0.06,
               period - 0.003, period * $urandom_range(1, 999) / 1000.0};
    foreach (phases[i])
      reset_during_stores(40 + 6*i, phases[i]);

    // After the reset only the new conflicts count
    for (int i = 0; i < 100; i++)
      void'(push(random_packet(1)));
    wait_idle();
    check_counters(16'hFFFF);
    bank_sweep(2);
    wait_idle();

    // Scan mode passes both reset pins straight to the registers
    scan_mode = 1'b1;
    for (int i = 0; i < 200; i++)
      void'(push(random_packet(1)));
    wait_cycles(40);
    #(2.7);
    core_reset_assert();
    wait_cycles(6);
    #(1.9);
    core_reset_release();
    wait_recovered();
    bank_sweep(2);
    wait_idle();
    ring_set_enables(16'h7FFE);
    ring_access(0, '0, 0, 0, 1, '1, 0, got);
    wait_ring_cycles(1);
    #(3.1);
    ring_reset_assert();
    wait_ring_cycles(2);
    #(2.2);
    ring_reset_release();
    ring_check(16'hFFFF, 0, '0, 0, 0, got);
    bank_sweep(3);
    wait_idle();
    scan_mode = 1'b0;
  endtask

  // Idle windows open and close half a cycle away from the core edges
  task automatic idle_window();
    @(negedge clk_core);
    gates_idle = 1'b1;
    wait_cycles(64);
    @(negedge clk_core);
    gates_idle = 1'b0;
  endtask

  // Bank gates shut from the third edge after rst_core_n falls to the second
  // edge after it rises
  task automatic gated_core_reset();
    @(posedge clk_core);
    #(1.3);
    core_reset_assert();
    while (core_edges < core_fall_edge + 2)
      @(posedge clk_core);
    @(negedge clk_core);
    banks_shut = 1'b1;
    wait_cycles(5);
    #(2.4);
    core_reset_release();
    while (core_edges < core_release_edge + 2)
      @(posedge clk_core);
    @(negedge clk_core);
    banks_shut = 1'b0;
    wait_recovered();
  endtask

  // Traffic for every gate group: all banks, random packets that split and
  // stall, four write bursts and two read bursts longer than the buffers
  function automatic void gate_traffic();
    bank_sweep(1);
    for (int i = 0; i < 60; i++)
      void'(push(random_packet(1)));
    for (int b = 0; b < 4; b++)
      void'(axi_write(b, 16'h2000 + b*16'h0100, 15, 3, INCR, STRB_FULL, cycle, cycle));
    void'(axi_read(4, 16'h2000, 15, 3, INCR, cycle));
    void'(axi_read(5, 16'h2200, 15, 3, INCR, cycle));
  endfunction

  // The pipeline is five cycles deep and load_valid clears one cycle after
  // it, so eight cycles after the ports settle every gate must be shut.
  task automatic test_idle_gates();
    logic [80:0] got;
    start_up();
    idle_window();

    gate_traffic();
    wait_idle();
    wait_cycles(8);
    idle_window();

    // Core reset in mid-traffic
    gate_traffic();
    wait_cycles(40);
    gated_core_reset();
    wait_idle();
    wait_cycles(8);
    idle_window();

    // Ring reset alone after an enable update. The core copy of the enables
    // may take a clock during the ring reset, so the window follows it.
    ring_set_enables(16'hBFFD);
    bank_sweep(2);
    wait_idle();
    @(negedge clk_ring);
    ring_reset_assert();
    wait_ring_cycles(3);
    #(4.1);
    ring_reset_release();
    ring_check(16'hFFFF, 0, '0, 0, 0, got);
    bank_sweep(3);
    wait_idle();
    wait_ring_cycles(3);
    wait_cycles(8);
    idle_window();
  endtask

  task automatic ring_reset_case(logic [15:0] before_reset, realtime low_ns, bit with_dma);
    logic [80:0] got;
    int first_id;
    if (before_reset != held_model)
      ring_set_enables(before_reset);
    for (int i = 0; i < 80; i++)
      void'(push(random_packet(1)));
    if (with_dma) begin
      void'(axi_write(1, 16'h2200, 63, 3, INCR, STRB_FULL, cycle, cycle));
      void'(axi_read(2, 16'h2000, 63, 3, INCR, cycle));
    end

    // A capture and shift in progress when the reset falls
    ring_q.push_back(ring_cmd(0, 1, 0, 0, 0));
    for (int i = 0; i < 80; i++)
      ring_q.push_back(ring_cmd(1, 0, 0, 1'($urandom), 0));
    wait_cycles(70);
    #(1.7);
    ring_reset_assert();

    // Every bank is on again while the ring is still in reset
    wait_cycles(4);
    bank_sweep(5);
    #(low_ns);
    ring_reset_release();

    // A packet to a bank that was off, waiting from the first cycle after the release
    first_id = push(with_slot(with_slot(idle_packet(), 0, 1, 2, 0, 16'h0000, $urandom),
                              1, 0, 2, 0, 16'h0000, 0));
    ring_check(16'hFFFF, 0, '0, 0, 0, got);
    wait_idle();
    bank_sweep(6);
    wait_idle();
  endtask

  task automatic test_ring_reset();
    start_up();
    fill_words(0, 2048);
    wait_idle();
    choose_hot();
    ring_reset_case(16'h7BDE, 130.0, 1);
    ring_reset_case(16'h0FF0, 260.0, 0);
    ring_reset_case(16'hFFFF, 90.0, 1);
    ring_reset_case(16'h5A5A, 60.0, 0);
    ring_set_enables(16'hEEEE);
    bank_sweep(7);
    wait_idle();
  endtask

  // Each reset alone after one and after two enable updates
  task automatic enable_phase(bit core_side, logic [15:0] first, bit two, logic [15:0] second);
    logic [80:0] got;
    logic [15:0] expected;
    ring_set_enables(first);
    if (two)
      ring_set_enables(second);
    wait_ring_cycles(2);
    bank_sweep(9);
    wait_cycles(6);
    if (core_side) begin
      #(1.9);
      core_reset_assert();
      wait_ring_cycles(3);
      #(3.3);
      core_reset_release();
      wait_recovered();
      expected = two ? second : first;
    end else begin
      #(2.3);
      ring_reset_assert();
      wait_ring_cycles(2);
      #(5.1);
      ring_reset_release();
      expected = 16'hFFFF;
    end
    wait_idle();
    if (en_model != expected)
      fail($sformatf("bench error: enables model %04h", en_model));
    bank_sweep(9);
    bank_sweep(10);
    wait_idle();
    ring_check(expected, 0, '0, 0, 0, got);
  endtask

  task automatic test_enable_reset();
    logic [80:0] got;
    start_up();
    fill_words(0, 1024);
    wait_idle();
    enable_phase(1, 16'hBEEF, 0, 16'h0000);
    enable_phase(1, 16'h1234, 1, 16'hF5A0);
    // Four updates since start-up: the toggle is back where the core reset
    // leaves the core's copy of it, so only the copy after the reset can
    // bring the held word back
    enable_phase(1, 16'h7E81, 0, 16'h0000);
    enable_phase(0, 16'hCAFE, 0, 16'h0000);
    enable_phase(0, 16'h00FF, 1, 16'h5AA5);
    enable_phase(1, 16'hFFFF, 0, 16'h0000);

    // An update while the core is in reset is loaded when it leaves
    #(2.2);
    core_reset_assert();
    ring_set_enables(16'h6DB6);
    wait_ring_cycles(2);
    #(1.1);
    core_reset_release();
    wait_recovered();
    bank_sweep(11);
    wait_idle();
    ring_check(16'h6DB6, 0, '0, 0, 0, got);
  endtask

  // ------------------------------------------------------------------
  // Ring crossings

  // Slot 0 loads the word at 0x0004 (bank 1), slot 1 stores to 0x0014
  // (bank 5) and slot 2 loads it back, which costs one stall cycle
  function automatic slot_packet bank_pair_packet();
    slot_packet p = idle_packet();
    p = with_slot(p, 0, 0, 2, 0, 16'h0004, 0);
    p = with_slot(p, 1, 1, 2, 0, 16'h0014, $urandom);
    p = with_slot(p, 2, 0, 2, 0, 16'h0014, 0);
    void'(push(p));
    return p;
  endfunction

  // Packets granted from cycle first_cycle after core edge reference must
  // find banks 1 and 5 enabled
  function automatic void check_bank_pairs(string what, slot_packet packets [$], logic [31:0] word,
                                           int reference, int first_cycle);
    int checked = 0;
    foreach (packets[i]) begin
      int id = int'(packets[i].id);
      int grant;
      if (!pkt_taken.exists(id)) begin
        fail($sformatf("%s: packet %0d never taken", what, id));
        continue;
      end
      grant = pkt_taken[id] + 1 - reference;
      if (grant < first_cycle)
        continue;
      checked++;
      if (!pkt_data.exists(id)) begin
        fail($sformatf("%s: load data of the packet granted in cycle %0d never left", what, grant));
      end else begin
        if (pkt_data[id][31:0] != word)
          fail($sformatf("%s: bank 1 load granted in cycle %0d read %08h, expected %08h", what, grant,
                         pkt_data[id][31:0], word));
        if (pkt_data[id][95:64] != packets[i].wdata[63:32])
          fail($sformatf("%s: bank 5 store granted in cycle %0d read back as %08h, expected %08h", what,
                         grant, pkt_data[id][95:64], packets[i].wdata[63:32]));
      end
    end
    if (checked < 100)
      fail($sformatf("bench error: %s: %0d packets granted after the reset", what, checked));
  endfunction

  // A 3 ns ring reset from 0.1 ns after a core edge, so no core edge falls
  // inside the pulse, and no ring edge near it. Returns the core edge count
  // at the fall.
  task automatic ring_reset_short(output int fall);
    do
      @(posedge clk_core);
    while ($realtime - ring_edge_time < 1.0 || ring_edge_time + 2*RING_HALF - $realtime < 5.0);
    #(0.1);
    fall = core_edges;
    ring_reset_assert();
    #(3.0);
    ring_reset_release();
  endtask

  // A 3 ns ring reset between two core edges after two updates. The core's
  // copy must be 0xFFFF from the third core edge after the pin falls.
  task automatic ring_reset_between_edges();
    slot_packet packets [$];
    logic [31:0] word = $urandom | 32'h1;
    logic [80:0] got;
    int fall;
    ring_reset_pulse(120.0);
    void'(push(with_slot(idle_packet(), 0, 1, 2, 0, 16'h0004, word)));
    wait_idle();
    ring_updates('{16'hFFFF, 16'hFFDD});
    for (int i = 0; i < 180; i++)
      packets.push_back(bank_pair_packet());
    wait_cycles(40);
    ring_reset_short(fall);
    wait_idle();
    check_bank_pairs("ring reset between core edges", packets, word, fall, 3);
    ring_check(16'hFFFF, 0, '0, 0, 0, got);
  endtask

  // A ring reset while clk_core is stopped, after two updates. The core's
  // copy must be 0xFFFF from the third core edge after the restart.
  task automatic ring_reset_clock_stopped(realtime low_ns);
    slot_packet packets [$];
    logic [31:0] word = $urandom | 32'h1;
    logic [80:0] got;
    int stop;
    ring_reset_pulse(120.0);
    void'(push(with_slot(idle_packet(), 0, 1, 2, 0, 16'h0004, word)));
    wait_idle();
    ring_updates('{16'hFFFF, 16'hFFDD});
    for (int i = 0; i < 150; i++)
      packets.push_back(bank_pair_packet());
    wait_cycles(30);
    core_clock_stop();
    stop = core_edges;
    wait_ring_cycles(1);
    #(4.3);
    ring_reset_pulse(low_ns);
    wait_ring_cycles($urandom_range(3));
    core_clock_start();
    wait_idle();
    check_bank_pairs($sformatf("ring reset of %0.0f ns with clk_core stopped", low_ns), packets, word,
                     stop, 3);
    ring_check(16'hFFFF, 0, '0, 0, 0, got);
  endtask

  // The probe slot loads at addr in every packet and the other slots go
  // round the other fifteen banks, so no packet stalls
  function automatic slot_packet all_bank_packet(int serial, int slot, int size, int addr);
    slot_packet p = idle_packet();
    int probe_bank = bank_of(addr);
    int n = 0;
    for (int s = 0; s < 4; s++) begin
      int bank = (3*serial + n) % 15;
      if (s == slot)
        continue;
      p = with_word(p, s, chance(50), 1 + (serial + s) % 63, (bank >= probe_bank) ? bank + 1 : bank);
      n++;
    end
    p = with_slot(p, slot, 0, size, 0, addr, 0);
    void'(push(p));
    return p;
  endfunction

  // What a probe load at addr returns from the word there, with its bank on or off
  function automatic logic [31:0] probe_value(logic [31:0] word, int size, int addr, bit on);
    logic [31:0] value = word >> (8*(addr & 3));
    if (!on)
      return '0;
    return (size == 0) ? {24'h0, value[7:0]} : (size == 1) ? {16'h0, value[15:0]} : value;
  endfunction

  // Word at the probe address with every bank on, then the given enables
  task automatic probe_setup(logic [15:0] enables, int addr, logic [31:0] word);
    ring_reset_pulse(120.0);
    void'(push(with_slot(idle_packet(), 0, 1, 2, 0, addr & ~3, word)));
    wait_idle();
    ring_updates('{enables});
  endtask

  // 160 probe packets, enough to run on past a restart when the clock stops
  // within the next few ring cycles
  task automatic probe_stream(int slot, int size, int addr, output slot_packet packets [$]);
    packets.delete();
    for (int i = 0; i < 160; i++)
      packets.push_back(all_bank_packet(i, slot, size, addr));
    wait_cycles(40);
  endtask

  // Probe loads granted in cycles 1 and 2 after the restart must read
  // earlier, and those from cycle 5 on later. Cycles 3 and 4 are free.
  task automatic probe_restart(string what, slot_packet packets [$], int slot, int stop,
                               logic [31:0] earlier, logic [31:0] later, logic [15:0] enables);
    int bank = bank_of(int'(packets[0].addr[14*slot +: 14]));
    int checked = 0;
    logic [80:0] got;
    core_clock_start();
    wait_idle();
    foreach (packets[i]) begin
      int id = int'(packets[i].id);
      int grant = pkt_taken.exists(id) ? pkt_taken[id] + 1 - stop : -1;
      logic [31:0] expected = (grant <= 2) ? earlier : later;
      logic [31:0] data;
      if (grant < 1 || (grant > 2 && grant < 5))
        continue;
      if (!pkt_data.exists(id)) begin
        fail($sformatf("%s: load data of the packet granted in cycle %0d never left", what, grant));
        continue;
      end
      data = pkt_data[id][32*slot +: 32];
      if (data != expected)
        fail($sformatf("%s: bank %0d load granted in cycle %0d after the restart read %08h, expected %08h",
                       what, bank, grant, data, expected));
      if (grant <= 6)
        checked++;
    end
    if (checked != 4)
      fail($sformatf("bench error: %s: %0d bank %0d loads in cycles 1, 2, 5 and 6", what, checked, bank));
    ring_check(enables, 0, '0, 0, 0, got);
  endtask

  // A store to the probe word while its bank is off must be lost. The load
  // that shows it runs with every bank on again.
  task automatic probe_store_lost(string what, int slot, int size, int addr, logic [31:0] word);
    logic [31:0] expected = probe_value(word, size, addr, 1'b1);
    int id;
    void'(push(with_slot(idle_packet(), 0, 1, 2, 0, addr & ~3, ~word)));
    wait_idle();
    ring_updates('{16'hFFFF});
    wait_cycles(8);
    id = push(with_slot(idle_packet(), slot, 0, size, 0, addr, 0));
    wait_idle();
    if (!pkt_data.exists(id))
      fail($sformatf("%s: load data of the probe load after the store never left", what));
    else if (pkt_data[id][32*slot +: 32] != expected)
      fail($sformatf("%s: store to bank %0d while it was off was written, load read %08h, expected %08h",
                     what, bank_of(addr), pkt_data[id][32*slot +: 32], expected));
  endtask

  // Enables 0x13F1 in force, then the given updates while clk_core is
  // stopped. Slot 3 loads the word at 0x0038 (bank 14), which is off under
  // 0x13F1 and on under the last update.
  task automatic updates_clock_stopped(logic [15:0] updates [$]);
    slot_packet packets [$];
    logic [15:0] last = updates[updates.size() - 1];
    logic [31:0] word = $urandom | 32'h1;
    string what = $sformatf("%0d updates with clk_core stopped", updates.size());
    int stop;
    probe_setup(16'h13F1, 16'h0038, word);
    probe_stream(3, 2, 16'h0038, packets);
    core_clock_stop();
    stop = core_edges;
    wait_ring_cycles(1);
    ring_updates(updates);
    wait_ring_cycles(1);
    probe_restart(what, packets, 3, stop, 0, word, last);
  endtask

  // Updates to first and second, then clk_core stops after the given number
  // of core edges past the ring edge that took second, and stopped is written
  // while it is stopped. The probe bank must agree in first and second and
  // differ in stopped.
  task automatic update_crossing_stopped(int edges, logic [15:0] first, logic [15:0] second,
                                         logic [15:0] stopped, int slot, int size, int addr);
    slot_packet packets [$];
    logic [31:0] word = $urandom | 32'h1;
    int bank = bank_of(addr);
    string what = $sformatf("update %04h, clk_core stopped after core edge %0d, %04h written while stopped",
                            second, edges, stopped);
    int reference;
    int stop;
    if (first[bank] != second[bank] || second[bank] == stopped[bank])
      fail($sformatf("bench error: %s: probe bank %0d not switched by the update while stopped", what,
                     bank));
    probe_setup(first, addr, word);
    ring_load(second);
    probe_stream(slot, size, addr, packets);
    ring_update_clear(reference);
    core_clock_stop_after(reference, edges);
    stop = core_edges;
    wait_ring_cycles(1);
    ring_updates('{stopped});
    wait_ring_cycles(1);
    probe_restart(what, packets, slot, stop, probe_value(word, size, addr, second[bank]),
                  probe_value(word, size, addr, stopped[bank]), stopped);
    if (!stopped[bank])
      probe_store_lost(what, slot, size, addr, word);
  endtask

  // A 3 ns ring reset, then clk_core stops after the given number of core
  // edges past the fall of the pin, and stopped is written once the ring
  // takes commands again. The probe bank must be on in before_reset, because
  // the reset may reach the core only at the second restart edge, and off in
  // stopped.
  task automatic ring_reset_crossing_stopped(int edges, logic [15:0] before_reset, logic [15:0] stopped,
                                             int slot, int size, int addr);
    slot_packet packets [$];
    logic [31:0] word = $urandom | 32'h1;
    int bank = bank_of(addr);
    string what = $sformatf("3 ns ring reset, clk_core stopped after core edge %0d, %04h written while stopped",
                            edges, stopped);
    int fall;
    int stop;
    if (!before_reset[bank] || stopped[bank])
      fail($sformatf("bench error: %s: probe bank %0d not on before and off after", what, bank));
    probe_setup(before_reset, addr, word);
    probe_stream(slot, size, addr, packets);
    ring_reset_short(fall);
    core_clock_stop_after(fall, edges);
    stop = core_edges;
    ring_updates('{stopped});
    wait_ring_cycles(1);
    probe_restart(what, packets, slot, stop, probe_value(word, size, addr, 1'b1), 0, stopped);
    probe_store_lost(what, slot, size, addr, word);
  endtask

  // A ring reset of low_ns with both clocks running and the counters moving.
  // The first capture comes idle ring cycles after the third ring edge after
  // the pin rises, the second right after the first one's shift.
  task automatic snapshot_after_ring_reset(realtime low_ns, int idle);
    logic [80:0] got;
    realtime captured;
    int capture_edge;
    int core_then;
    int after;
    string what = $sformatf("capture at ring edge %0d after a ring reset of %0.0f ns", 3 + idle,
                            low_ns);
    wait_ring_cycles(2);
    #(4.7);
    ring_reset_pulse(low_ns);
    ring_capture_read(idle, got, captured, capture_edge, core_then);
    if (capture_edge - ring_release_edge != 3 + idle)
      fail($sformatf("bench error: %s taken at ring edge %0d", what, capture_edge - ring_release_edge));

    // Ring cycles since the ring left reset at the second edge
    after = capture_edge - ring_release_edge - 2;
    if (!got[80]) begin
      if (got[79:16] != '0)
        fail($sformatf("%s: counters %016h with fresh 0, expected 0 before the first snapshot", what,
                       got[79:16]));
      if (after*2*RING_HALF > 7*2*RING_HALF + 4*period)
        fail($sformatf("%s: no snapshot %0d ring cycles after the ring left reset", what, after));
    end else begin
      check_snapshot_age(what, got[79:16], captured, core_then);
    end

    // Snapshots go on arriving
    what = $sformatf("second capture after a ring reset of %0.0f ns", low_ns);
    ring_capture_read(0, got, captured, capture_edge, core_then);
    if (!got[80])
      fail($sformatf("%s: fresh bit 0 with the counters moving", what));
    check_snapshot_age(what, got[79:16], captured, core_then);
  endtask

  // Three captures with clk_core stopped and the counters moving before the
  // stop, the first idle ring cycles after the first ring edge after it. A
  // snapshot on its way can still arrive in the four ring cycles after the
  // stop, so the second capture may read fresh only if the first came no
  // later than the fourth ring edge.
  task automatic fresh_clock_stopped(int idle);
    logic [80:0] got [3];
    realtime captured [3];
    int capture_edge [3];
    int core_then [3];
    int stop_ring;
    realtime stop_time;
    int after;
    string what;
    wait_ring_cycles(20);
    core_clock_stop();
    stop_ring = ring_edges;
    stop_time = core_edge_time;
    for (int n = 0; n < 3; n++)
      ring_capture_read((n == 0) ? idle : 0, got[n], captured[n], capture_edge[n], core_then[n]);
    core_clock_start();
    wait_cycles(8);

    // No snapshot is published after the stop, so its age is taken at the stop
    after = capture_edge[0] - stop_ring;
    what = $sformatf("clk_core stopped, first capture at ring edge %0d", after);
    if (!got[0][80])
      fail($sformatf("%s: fresh bit 0 at the first capture", what));
    check_snapshot_age({what, ", first capture"}, got[0][79:16], stop_time, core_then[0]);
    if (got[1][80]) begin
      if (after > 4)
        fail($sformatf("%s: fresh bit 1 at the second capture", what));
      check_snapshot_age({what, ", second capture"}, got[1][79:16], stop_time, core_then[1]);
    end else if (got[1][79:16] != got[0][79:16]) begin
      fail($sformatf("%s: counters %016h at the second capture with fresh 0, %016h at the first", what,
                     got[1][79:16], got[0][79:16]));
    end
    if (got[2][80])
      fail($sformatf("%s: fresh bit 1 at the third capture", what));
    else if (got[2][79:16] != got[1][79:16])
      fail($sformatf("%s: counters %016h at the third capture with fresh 0, %016h at the second", what,
                     got[2][79:16], got[1][79:16]));
  endtask

  // Ring resets between two core edges and with clk_core stopped
  task automatic ring_reset_crossings();
    realtime widths [3] = '{100.0, 1600.0, 100.0 + $urandom_range(1500)};
    ring_reset_between_edges();
    foreach (widths[i])
      ring_reset_clock_stopped(widths[i]);

    // Reset still crossing when clk_core stops, after zero to seven core edges
    for (int m = 0; m < 8; m++)
      ring_reset_crossing_stopped(m, (m % 2) ? 16'h7BDE : 16'h5A5A, 16'hDBB7, 1, 2, 16'h0058);
  endtask

  // One, three and two updates while clk_core is stopped
  task automatic updates_crossings();
    logic [15:0] sequences [3][3] = '{'{16'hD97B, 0, 0}, '{16'h7737, 16'h2C8E, 16'hD97B},
                                      '{16'h7737, 16'hD97B, 0}};
    int lengths [3] = '{1, 3, 2};
    foreach (lengths[n]) begin
      logic [15:0] updates [$];
      for (int i = 0; i < lengths[n]; i++)
        updates.push_back(sequences[n][i]);
      updates_clock_stopped(updates);
    end

    // Update still crossing when clk_core stops, after zero to seven core edges
    for (int n = 0; n < 8; n++) begin
      update_crossing_stopped(n, 16'h573D, 16'h573D, 16'h1F39, 2, 0, 16'h00AC);
      update_crossing_stopped(n, 16'hFFFF, 16'hFFFF, 16'h153D, 3, 2, 16'h0074);
    end
    ring_set_enables(16'hFFFF);
  endtask

  // Snapshots with the counters moving, after ring resets and with clk_core
  // stopped
  task automatic snapshot_crossings();
    gen_conflicts = 1'b1;
    wait_cycles(60);
    for (int round = 0; round < 10; round++) begin
      int idle = (round == 0) ? 0 : round - 1;
      realtime low_ns = (round == 0) ? 100.0 : (idle % 2 == 0) ? 1500.0 : 100.0 + $urandom_range(1400);
      snapshot_after_ring_reset(low_ns, idle);
    end
    for (int idle = 0; idle < 6; idle++)
      fresh_clock_stopped(idle);
    gen_conflicts = 1'b0;
    wait_idle();
    check_counters(16'hFFFF);
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin : main
    string period_text;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%s", period_text))
      period = period_text.atoreal();
    half = period / 2.0;
    void'($urandom(seed));
    for (int i = 0; i < MEM_BYTES; i++) begin
      mem[i] = '0;
      known[i] = 1'b0;
      pend[i] = 0;
      race[i] = 1'b0;
    end
    for (int i = 0; i < MEM_BYTES/8; i++)
      rd_cover[i] = 0;
    for (int s = 0; s < 4; s++) begin
      cnt_model[s] = '0;
      held_refused[s] = 0;
    end
    log_counts();
    for (int a = 16'h003A; a <= 16'h0043; a++) begin
      special_all.push_back(a);
      special_low.push_back(a);
    end
    for (int a = 16'h3FFB; a <= 16'h3FFF; a++) special_all.push_back(a);
    for (int a = 16'h0000; a <= 16'h0003; a++) begin
      special_all.push_back(a);
      special_low.push_back(a);
    end
    special_low.push_back(16'h1FBE);
    special_low.push_back(16'h1FBF);
    choose_hot();
    presented = new;
    held_pkt = new;
    $display("creede_tcm_tb: test %s, seed %0d, clk_core %0.4f ns", test_name, seed, period);
    case (test_name)
      "ring_counters", "counter_wrap": watchdog_ns = 3_000_000.0;
      "counter_wrap_slot0": watchdog_ns = 10_000_000.0;
      default: ;
    endcase
    started = 1'b1;

    case (test_name)
      "workload": test_workload();
      "alignment": test_alignment();
      "random": test_random();
      "random_dma": test_random_dma();
      "dma": test_dma();
      "dma_split_grant": test_dma_split_grant();
      "forced_dma": test_forced_dma();
      "ring": begin
        test_ring();
        updates_crossings();
      end
      "ring_counters": begin
        test_ring_counters();
        snapshot_crossings();
        counter_wrap();
      end
      "counter_wrap": test_counter_wrap();
      "counter_wrap_slot0": test_counter_wrap_slot0();
      "core_reset": test_core_reset();
      "ring_reset": begin
        test_ring_reset();
        ring_reset_crossings();
      end
      "enable_reset": test_enable_reset();
      "idle_gates": test_idle_gates();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    finish_bench();
  end

  initial begin : ring_service
    wait (started);
    forever begin
      wait (ring_req);
      ring_got.delete();
      ring_q.push_back(ring_req_capture);
      for (int i = 0; i < 80; i++)
        ring_q.push_back(ring_cmd(1, 0, 0, ring_req_write ? ring_req_bits[i] : 1'($urandom), 1));
      ring_q.push_back(ring_cmd(ring_req_write, 0, 0, ring_req_bits[80], 1));
      if (ring_req_update)
        ring_q.push_back(ring_cmd(0, 0, 1, 0, 0));
      ring_wait_idle();
      ring_result = '0;
      if (ring_got.size() != 81)
        fail($sformatf("bench error: %0d ring bits collected", ring_got.size()));
      else
        for (int i = 0; i < 81; i++)
          ring_result[i] = ring_got[i];
      ring_req = 1'b0;
    end
  end

  initial begin : finisher
    wait (abort);
    finish_bench();
  end

  initial begin : watchdog
    wait (started);
    #(watchdog_ns);
    fail("watchdog expired");
    abort = 1'b1;
  end

endmodule
