// Kiang-LLC slice: eight sub-bank partitions around the top spine.
module llc_slice
  import llc_pkg::*;
  import llc_slice_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  test_clk,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // LINK CONTROL
  output logic                  mesh_ready,
  output logic                  mem_ready,

  // MESH REQUEST
  input  logic                  mesh_req_valid,
  input  logic                  mesh_req_vc,
  input  logic [95:0]           mesh_req_data,
  output logic [1:0]            mesh_req_credit,

  // MESH WRITE DATA
  input  logic                  mesh_wdat_valid,
  input  logic                  mesh_wdat_vc,
  input  logic [255:0]          mesh_wdat_data,
  output logic [1:0]            mesh_wdat_credit,

  // MESH RETURN
  output logic                  mesh_rdat_valid,
  output logic [49:0]           mesh_rdat_hdr,
  output logic [255:0]          mesh_rdat_data,
  input  logic                  mesh_rdat_credit,

  // MESH SNOOP
  output logic                  mesh_snp_valid,
  output logic [63:0]           mesh_snp_data,
  input  logic                  mesh_snp_credit,

  // MEMORY
  output logic                  mem_req_valid,
  output logic [95:0]           mem_req_data,
  input  logic                  mem_req_credit,
  input  logic                  mem_fill_valid,
  input  logic [5:0]            mem_fill_txn,
  input  logic                  mem_fill_flit,
  input  logic [255:0]          mem_fill_data,
  output logic                  mem_wb_valid,
  output logic [255:0]          mem_wb_data,
  input  logic                  mem_wb_credit,

  // AHB-LITE
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata
);

  // CLOCKS AND RESETS
  logic [GROUPS-1:0]            group_clk;
  logic [BANKS-1:0]             bank_clk;
  logic                         ahb_clk;
  logic                         core_rst_n;
  logic                         ahb_rst_n;
  logic                         core_rst_ahb_n;
  logic                         ahb_rst_core_n;
  logic [BANKS-1:0]             bank_rst_n;
  logic [BANKS-1:0][3:0]        bank_scan_in;
  logic [BANKS-1:0][3:0]        bank_scan_out;
  logic                         scan_en_gated;

  // REQUEST BUS
  logic [BANKS-1:0]             req_valid;
  logic [3:0]                   req_op;
  logic [CORE_W-1:0]            req_core;
  logic [PART_W-1:0]            req_part;
  logic [TXN_W-1:0]             req_txn;
  logic [HI_W-1:0]              req_hi;
  logic [IDX_W-1:0]             req_idx;
  logic [BANKS-1:0]             req_credit;
  logic [BANKS-1:0]             wdat_credit;

  // WRITE PORTS
  logic                         core_offer_valid;
  logic [BANK_W-1:0]            core_offer_bank;
  logic                         core_offer_flit;
  logic [FLIT_W-1:0]            core_offer_data;
  logic                         core_take;
  logic                         fill_valid;
  logic [MESH_TXN_W-1:0]        fill_txn;
  logic                         fill_flit;
  logic [FLIT_W-1:0]            fill_data;
  logic [BANKS-1:0]             wr_valid;
  logic [BANKS-1:0]             wr_fill;
  logic [BANKS-1:0][TXN_W-1:0]  wr_txn;
  logic [BANKS-1:0]             wr_flit;
  logic [BANKS-1:0][FLIT_W-1:0] wr_data;

  // RETURNS
  logic [BANKS-1:0]             ret_next;
  logic [BANKS-1:0]             ret_valid;
  logic [BANKS-1:0][3:0]        ret_op;
  logic [BANKS-1:0][CORE_W-1:0] ret_core;
  logic [BANKS-1:0]             ret_flit;
  logic [BANKS-1:0][HI_W-1:0]   ret_hi;
  logic [BANKS-1:0][IDX_W-1:0]  ret_idx;
  logic [BANKS-1:0][FLIT_W-1:0] ret_data;
  logic [BANKS-1:0]             ret_credit;

  // SNOOPS
  logic [BANKS-1:0]             snp_valid;
  logic [BANKS-1:0][2:0]        snp_op;
  logic [BANKS-1:0]             snp_group;
  logic [BANKS-1:0][CORE_W-1:0] snp_dest;
  logic [BANKS-1:0][TXN_W-1:0]  snp_txn;
  logic [BANKS-1:0][HI_W-1:0]   snp_hi;
  logic [BANKS-1:0][IDX_W-1:0]  snp_idx;
  logic [BANKS-1:0]             snp_credit;

  // MISSES AND WRITEBACKS
  logic [BANKS-1:0]             miss_valid;
  logic [BANKS-1:0][1:0]        miss_op;
  logic [BANKS-1:0][TXN_W-1:0]  miss_txn;
  logic [BANKS-1:0][HI_W-1:0]   miss_hi;
  logic [BANKS-1:0][IDX_W-1:0]  miss_idx;
  logic [BANKS-1:0]             miss_credit;
  logic                         write_push;
  logic [BANK_W-1:0]            write_bank;
  logic                         write_queue_full;
  logic [BANKS-1:0]             wb_grant;
  logic [BANKS-1:0]             wb_valid;
  logic [BANKS-1:0][FLIT_W-1:0] wb_data;

  // EVENTS AND STATUS
  logic [BANKS-1:0]             ev_hit;
  logic [BANKS-1:0]             ev_miss;
  logic [BANKS-1:0]             ev_insert;
  logic [BANKS-1:0][PART_W-1:0] ev_insert_part;
  logic [BANKS-1:0]             ev_evict;
  logic [BANKS-1:0][PART_W-1:0] ev_evict_part;
  logic [BANKS-1:0]             init_done;
  logic                         link_ready;
  logic                         request_accepted;
  logic [BANKS-1:0]             bank_backlog;
  logic [TS_W-1:0]              ts_now;
  logic [4*SCALE_W-1:0]         scale;
  logic [3:0][11:0]             occupancy;
  logic [3:0]                   hit_count;
  logic [3:0]                   miss_count;
  logic [31:0]                  stale_fills;

  // CONFIGURATION
  logic [SLICE_W-1:0]           slice_id;
  logic [15:0]                  ts_interval;
  logic [15:0]                  fb_interval;
  logic [3:0][11:0]             target;

  // SCAN ENABLE
  // Every clock gate's test enable, scan flop SE pin, scan link and partition takes scan_en through this gate, so
  // that scan_en does nothing while test_mode is low. It is a kit cell, so that scan insertion and the netlist
  // proofs find the one net by its instance.
  AND2x2_ASAP7_75t_R u_scan_enable_gate (
    .A(scan_en),
    .B(test_mode),
    .Y(scan_en_gated)
  );

  // TEST, CLOCKS AND RESETS
  llc_test u_test (
    .clk(clk),
    .hclk(hclk),
    .test_clk(test_clk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_en_gated(scan_en_gated),
    .group_clk(group_clk),
    .ahb_clk(ahb_clk),
    .core_rst_n(core_rst_n),
    .ahb_rst_n(ahb_rst_n),
    .core_rst_ahb_n(core_rst_ahb_n),
    .ahb_rst_core_n(ahb_rst_core_n),
    .bank_rst_n(bank_rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bank_scan_in(bank_scan_in),
    .bank_scan_out(bank_scan_out)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_clk
    assign bank_clk[b] = group_clk[group_of_bank(b)];
  end

  // INTAKE
  llc_intake u_intake (
    .clk(group_clk[GROUP_INTAKE]),
    .buffer_clk({group_clk[GROUP_WDAT_1], group_clk[GROUP_WDAT_0]}),
    .rst_n(core_rst_n),
    .scan_en(scan_en_gated),
    .bank_init_done(init_done),
    .link_ready(link_ready),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_vc(mesh_req_vc),
    .mesh_req_data(mesh_req_data),
    .mesh_req_credit(mesh_req_credit),
    .mesh_wdat_valid(mesh_wdat_valid),
    .mesh_wdat_vc(mesh_wdat_vc),
    .mesh_wdat_data(mesh_wdat_data),
    .mesh_wdat_credit(mesh_wdat_credit),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_core(req_core),
    .req_part(req_part),
    .req_txn(req_txn),
    .req_hi(req_hi),
    .req_idx(req_idx),
    .bank_req_credit(req_credit),
    .bank_wdat_credit(wdat_credit),
    .core_offer_valid(core_offer_valid),
    .core_offer_bank(core_offer_bank),
    .core_offer_flit(core_offer_flit),
    .core_offer_data(core_offer_data),
    .core_take(core_take),
    .request_accepted(request_accepted),
    .bank_backlog(bank_backlog)
  );

  assign mesh_ready = link_ready;
  assign mem_ready = link_ready;

  // WRITE BUSES
  llc_bcast u_bcast (
    .clk(group_clk[GROUP_FILL_BUS]),
    .rst_n(core_rst_n),
    .core_offer_valid(core_offer_valid),
    .core_offer_bank(core_offer_bank),
    .core_offer_flit(core_offer_flit),
    .core_offer_data(core_offer_data),
    .core_take(core_take),
    .fill_in_valid(fill_valid),
    .fill_in_txn(fill_txn),
    .fill_in_flit(fill_flit),
    .fill_in_data(fill_data),
    .wr_valid(wr_valid),
    .wr_fill(wr_fill),
    .wr_txn(wr_txn),
    .wr_flit(wr_flit),
    .wr_data(wr_data)
  );

  // RETURN CROSSBAR
  llc_xbar u_xbar (
    .clk(group_clk[GROUP_XBAR]),
    .bank_clk(bank_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en_gated),
    .link_ready(link_ready),
    .slice_id(slice_id),
    .ret_next(ret_next),
    .ret_valid(ret_valid),
    .ret_op(ret_op),
    .ret_core(ret_core),
    .ret_flit(ret_flit),
    .ret_hi(ret_hi),
    .ret_idx(ret_idx),
    .ret_data(ret_data),
    .ret_credit(ret_credit),
    .mesh_rdat_valid(mesh_rdat_valid),
    .mesh_rdat_hdr(mesh_rdat_hdr),
    .mesh_rdat_data(mesh_rdat_data),
    .mesh_rdat_credit(mesh_rdat_credit),
    .bank_backlog(bank_backlog)
  );

  // MEMORY INTERFACE
  llc_memif u_memif (
    .clk(group_clk[GROUP_MEMIF]),
    .bank_clk(bank_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en_gated),
    .link_ready(link_ready),
    .slice_id(slice_id),
    .miss_valid(miss_valid),
    .miss_op(miss_op),
    .miss_txn(miss_txn),
    .miss_hi(miss_hi),
    .miss_idx(miss_idx),
    .miss_credit(miss_credit),
    .mem_req_valid(mem_req_valid),
    .mem_req_data(mem_req_data),
    .mem_req_credit(mem_req_credit),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_txn(mem_fill_txn),
    .mem_fill_flit(mem_fill_flit),
    .mem_fill_data(mem_fill_data),
    .write_push(write_push),
    .write_bank(write_bank),
    .write_queue_full(write_queue_full),
    .fill_out_valid(fill_valid),
    .fill_out_txn(fill_txn),
    .fill_out_flit(fill_flit),
    .fill_out_data(fill_data),
    .stale_fills(stale_fills)
  );

  // WRITEBACK CHAIN
  llc_wbchain u_wbchain (
    .clk(group_clk[GROUP_WBCHAIN]),
    .rst_n(core_rst_n),
    .scan_en(scan_en_gated),
    .link_ready(link_ready),
    .write_push(write_push),
    .write_bank(write_bank),
    .write_queue_full(write_queue_full),
    .wb_grant(wb_grant),
    .wb_valid(wb_valid),
    .wb_data(wb_data),
    .mem_wb_valid(mem_wb_valid),
    .mem_wb_data(mem_wb_data),
    .mem_wb_credit(mem_wb_credit)
  );

  // SNOOPS
  llc_snoop u_snoop (
    .clk(group_clk[GROUP_SNOOP]),
    .bank_clk(bank_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en_gated),
    .link_ready(link_ready),
    .slice_id(slice_id),
    .snp_valid(snp_valid),
    .snp_op(snp_op),
    .snp_group(snp_group),
    .snp_dest(snp_dest),
    .snp_txn(snp_txn),
    .snp_hi(snp_hi),
    .snp_idx(snp_idx),
    .snp_credit(snp_credit),
    .mesh_snp_valid(mesh_snp_valid),
    .mesh_snp_data(mesh_snp_data),
    .mesh_snp_credit(mesh_snp_credit)
  );

  // TIMESTAMP AND FEEDBACK
  llc_tstamp u_tstamp (
    .clk(group_clk[GROUP_TSTAMP]),
    .rst_n(core_rst_n),
    .request_accepted(request_accepted),
    .ts_interval(ts_interval),
    .ts_now(ts_now)
  );

  llc_feedback u_feedback (
    .clk(group_clk[GROUP_FEEDBACK]),
    .rst_n(core_rst_n),
    .ev_hit(ev_hit),
    .ev_miss(ev_miss),
    .ev_insert(ev_insert),
    .ev_insert_part(ev_insert_part),
    .ev_evict(ev_evict),
    .ev_evict_part(ev_evict_part),
    .target(target),
    .fb_interval(fb_interval),
    .scale(scale),
    .occupancy(occupancy),
    .hit_count(hit_count),
    .miss_count(miss_count)
  );

  // REGISTERS
  llc_regs u_regs (
    .ahb_clk(ahb_clk),
    .ahb_rst_n(ahb_rst_n),
    .core_rst_ahb_n(core_rst_ahb_n),
    .clk(group_clk[GROUP_REGS]),
    .core_rst_n(core_rst_n),
    .ahb_rst_core_n(ahb_rst_core_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .init_all(&init_done),
    .link_ready(link_ready),
    .ts_now(ts_now),
    .occupancy(occupancy),
    .scale(scale),
    .hit_count(hit_count),
    .miss_count(miss_count),
    .stale_fills(stale_fills),
    .slice_id(slice_id),
    .ts_interval(ts_interval),
    .fb_interval(fb_interval),
    .target(target)
  );

  // PARTITIONS
  llc_subbank u_bank_0 (
    .clk(bank_clk[0]),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en_gated),
    .scan_in(bank_scan_in[0]),
    .scan_out(bank_scan_out[0]),
    .req_valid(req_valid[0]),
    .req_op(req_op),
    .req_core(req_core),
    .req_part(req_part),
    .req_txn(req_txn),
    .req_hi(req_hi),
    .req_idx(req_idx),
    .req_credit(req_credit[0]),
    .wdat_credit(wdat_credit[0]),
    .wr_valid(wr_valid[0]),
    .wr_fill(wr_fill[0]),
    .wr_txn(wr_txn[0]),
    .wr_flit(wr_flit[0]),
    .wr_data(wr_data[0]),
    .ret_next(ret_next[0]),
    .ret_valid(ret_valid[0]),
    .ret_op(ret_op[0]),
    .ret_core(ret_core[0]),
    .ret_flit(ret_flit[0]),
    .ret_hi(ret_hi[0]),
    .ret_idx(ret_idx[0]),
    .ret_data(ret_data[0]),
    .ret_credit(ret_credit[0]),
    .snp_valid(snp_valid[0]),
    .snp_op(snp_op[0]),
    .snp_group(snp_group[0]),
    .snp_dest(snp_dest[0]),
    .snp_txn(snp_txn[0]),
    .snp_hi(snp_hi[0]),
    .snp_idx(snp_idx[0]),
    .snp_credit(snp_credit[0]),
    .miss_valid(miss_valid[0]),
    .miss_op(miss_op[0]),
    .miss_txn(miss_txn[0]),
    .miss_hi(miss_hi[0]),
    .miss_idx(miss_idx[0]),
    .miss_credit(miss_credit[0]),
    .wb_grant(wb_grant[0]),
    .wb_valid(wb_valid[0]),
    .wb_data(wb_data[0]),
    .ts_now(ts_now),
    .scale(scale),
    .ev_hit(ev_hit[0]),
    .ev_miss(ev_miss[0]),
    .ev_insert(ev_insert[0]),
    .ev_insert_part(ev_insert_part[0]),
    .ev_evict(ev_evict[0]),
    .ev_evict_part(ev_evict_part[0]),
    .init_done(init_done[0])
  );

  llc_subbank u_bank_1 (
    .clk(bank_clk[1]),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en_gated),
    .scan_in(bank_scan_in[1]),
    .scan_out(bank_scan_out[1]),
    .req_valid(req_valid[1]),
    .req_op(req_op),
    .req_core(req_core),
    .req_part(req_part),
    .req_txn(req_txn),
    .req_hi(req_hi),
    .req_idx(req_idx),
    .req_credit(req_credit[1]),
    .wdat_credit(wdat_credit[1]),
    .wr_valid(wr_valid[1]),
    .wr_fill(wr_fill[1]),
    .wr_txn(wr_txn[1]),
    .wr_flit(wr_flit[1]),
    .wr_data(wr_data[1]),
    .ret_next(ret_next[1]),
    .ret_valid(ret_valid[1]),
    .ret_op(ret_op[1]),
    .ret_core(ret_core[1]),
    .ret_flit(ret_flit[1]),
    .ret_hi(ret_hi[1]),
    .ret_idx(ret_idx[1]),
    .ret_data(ret_data[1]),
    .ret_credit(ret_credit[1]),
    .snp_valid(snp_valid[1]),
    .snp_op(snp_op[1]),
    .snp_group(snp_group[1]),
    .snp_dest(snp_dest[1]),
    .snp_txn(snp_txn[1]),
    .snp_hi(snp_hi[1]),
    .snp_idx(snp_idx[1]),
    .snp_credit(snp_credit[1]),
    .miss_valid(miss_valid[1]),
    .miss_op(miss_op[1]),
    .miss_txn(miss_txn[1]),
    .miss_hi(miss_hi[1]),
    .miss_idx(miss_idx[1]),
    .miss_credit(miss_credit[1]),
    .wb_grant(wb_grant[1]),
    .wb_valid(wb_valid[1]),
    .wb_data(wb_data[1]),
    .ts_now(ts_now),
    .scale(scale),
    .ev_hit(ev_hit[1]),
    .ev_miss(ev_miss[1]),
    .ev_insert(ev_insert[1]),
    .ev_insert_part(ev_insert_part[1]),
    .ev_evict(ev_evict[1]),
    .ev_evict_part(ev_evict_part[1]),
    .init_done(init_done[1])
  );

  llc_subbank u_bank_2 (
    .clk(bank_clk[2]),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en_gated),
    .scan_in(bank_scan_in[2]),
    .scan_out(bank_scan_out[2]),
    .req_valid(req_valid[2]),
    .req_op(req_op),
    .req_core(req_core),
    .req_part(req_part),
    .req_txn(req_txn),
    .req_hi(req_hi),
    .req_idx(req_idx),
    .req_credit(req_credit[2]),
    .wdat_credit(wdat_credit[2]),
    .wr_valid(wr_valid[2]),
    .wr_fill(wr_fill[2]),
    .wr_txn(wr_txn[2]),
    .wr_flit(wr_flit[2]),
    .wr_data(wr_data[2]),
    .ret_next(ret_next[2]),
    .ret_valid(ret_valid[2]),
    .ret_op(ret_op[2]),
    .ret_core(ret_core[2]),
    .ret_flit(ret_flit[2]),
    .ret_hi(ret_hi[2]),
    .ret_idx(ret_idx[2]),
    .ret_data(ret_data[2]),
    .ret_credit(ret_credit[2]),
    .snp_valid(snp_valid[2]),
    .snp_op(snp_op[2]),
    .snp_group(snp_group[2]),
    .snp_dest(snp_dest[2]),
    .snp_txn(snp_txn[2]),
    .snp_hi(snp_hi[2]),
    .snp_idx(snp_idx[2]),
    .snp_credit(snp_credit[2]),
    .miss_valid(miss_valid[2]),
    .miss_op(miss_op[2]),
    .miss_txn(miss_txn[2]),
    .miss_hi(miss_hi[2]),
    .miss_idx(miss_idx[2]),
    .miss_credit(miss_credit[2]),
    .wb_grant(wb_grant[2]),
    .wb_valid(wb_valid[2]),
    .wb_data(wb_data[2]),
    .ts_now(ts_now),
    .scale(scale),
    .ev_hit(ev_hit[2]),
    .ev_miss(ev_miss[2]),
    .ev_insert(ev_insert[2]),
    .ev_insert_part(ev_insert_part[2]),
    .ev_evict(ev_evict[2]),
    .ev_evict_part(ev_evict_part[2]),
    .init_done(init_done[2])
  );

  llc_subbank u_bank_3 (
    .clk(bank_clk[3]),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en_gated),
    .scan_in(bank_scan_in[3]),
    .scan_out(bank_scan_out[3]),
    .req_valid(req_valid[3]),
    .req_op(req_op),
    .req_core(req_core),
    .req_part(req_part),
    .req_txn(req_txn),
    .req_hi(req_hi),
    .req_idx(req_idx),
    .req_credit(req_credit[3]),
    .wdat_credit(wdat_credit[3]),
    .wr_valid(wr_valid[3]),
    .wr_fill(wr_fill[3]),
    .wr_txn(wr_txn[3]),
    .wr_flit(wr_flit[3]),
    .wr_data(wr_data[3]),
    .ret_next(ret_next[3]),
    .ret_valid(ret_valid[3]),
    .ret_op(ret_op[3]),
    .ret_core(ret_core[3]),
    .ret_flit(ret_flit[3]),
    .ret_hi(ret_hi[3]),
    .ret_idx(ret_idx[3]),
    .ret_data(ret_data[3]),
    .ret_credit(ret_credit[3]),
    .snp_valid(snp_valid[3]),
    .snp_op(snp_op[3]),
    .snp_group(snp_group[3]),
    .snp_dest(snp_dest[3]),
    .snp_txn(snp_txn[3]),
    .snp_hi(snp_hi[3]),
    .snp_idx(snp_idx[3]),
    .snp_credit(snp_credit[3]),
    .miss_valid(miss_valid[3]),
    .miss_op(miss_op[3]),
    .miss_txn(miss_txn[3]),
    .miss_hi(miss_hi[3]),
    .miss_idx(miss_idx[3]),
    .miss_credit(miss_credit[3]),
    .wb_grant(wb_grant[3]),
    .wb_valid(wb_valid[3]),
    .wb_data(wb_data[3]),
    .ts_now(ts_now),
    .scale(scale),
    .ev_hit(ev_hit[3]),
    .ev_miss(ev_miss[3]),
    .ev_insert(ev_insert[3]),
    .ev_insert_part(ev_insert_part[3]),
    .ev_evict(ev_evict[3]),
    .ev_evict_part(ev_evict_part[3]),
    .init_done(init_done[3])
  );

  llc_subbank u_bank_4 (
    .clk(bank_clk[4]),
    .rst_n(bank_rst_n[4]),
    .scan_en(scan_en_gated),
    .scan_in(bank_scan_in[4]),
    .scan_out(bank_scan_out[4]),
    .req_valid(req_valid[4]),
    .req_op(req_op),
    .req_core(req_core),
    .req_part(req_part),
    .req_txn(req_txn),
    .req_hi(req_hi),
    .req_idx(req_idx),
    .req_credit(req_credit[4]),
    .wdat_credit(wdat_credit[4]),
    .wr_valid(wr_valid[4]),
    .wr_fill(wr_fill[4]),
    .wr_txn(wr_txn[4]),
    .wr_flit(wr_flit[4]),
    .wr_data(wr_data[4]),
    .ret_next(ret_next[4]),
    .ret_valid(ret_valid[4]),
    .ret_op(ret_op[4]),
    .ret_core(ret_core[4]),
    .ret_flit(ret_flit[4]),
    .ret_hi(ret_hi[4]),
    .ret_idx(ret_idx[4]),
    .ret_data(ret_data[4]),
    .ret_credit(ret_credit[4]),
    .snp_valid(snp_valid[4]),
    .snp_op(snp_op[4]),
    .snp_group(snp_group[4]),
    .snp_dest(snp_dest[4]),
    .snp_txn(snp_txn[4]),
    .snp_hi(snp_hi[4]),
    .snp_idx(snp_idx[4]),
    .snp_credit(snp_credit[4]),
    .miss_valid(miss_valid[4]),
    .miss_op(miss_op[4]),
    .miss_txn(miss_txn[4]),
    .miss_hi(miss_hi[4]),
    .miss_idx(miss_idx[4]),
    .miss_credit(miss_credit[4]),
    .wb_grant(wb_grant[4]),
    .wb_valid(wb_valid[4]),
    .wb_data(wb_data[4]),
    .ts_now(ts_now),
    .scale(scale),
    .ev_hit(ev_hit[4]),
    .ev_miss(ev_miss[4]),
    .ev_insert(ev_insert[4]),
    .ev_insert_part(ev_insert_part[4]),
    .ev_evict(ev_evict[4]),
    .ev_evict_part(ev_evict_part[4]),
    .init_done(init_done[4])
  );

  llc_subbank u_bank_5 (
    .clk(bank_clk[5]),
    .rst_n(bank_rst_n[5]),
    .scan_en(scan_en_gated),
    .scan_in(bank_scan_in[5]),
    .scan_out(bank_scan_out[5]),
    .req_valid(req_valid[5]),
    .req_op(req_op),
    .req_core(req_core),
    .req_part(req_part),
    .req_txn(req_txn),
    .req_hi(req_hi),
    .req_idx(req_idx),
    .req_credit(req_credit[5]),
    .wdat_credit(wdat_credit[5]),
    .wr_valid(wr_valid[5]),
    .wr_fill(wr_fill[5]),
    .wr_txn(wr_txn[5]),
    .wr_flit(wr_flit[5]),
    .wr_data(wr_data[5]),
    .ret_next(ret_next[5]),
    .ret_valid(ret_valid[5]),
    .ret_op(ret_op[5]),
    .ret_core(ret_core[5]),
    .ret_flit(ret_flit[5]),
    .ret_hi(ret_hi[5]),
    .ret_idx(ret_idx[5]),
    .ret_data(ret_data[5]),
    .ret_credit(ret_credit[5]),
    .snp_valid(snp_valid[5]),
    .snp_op(snp_op[5]),
    .snp_group(snp_group[5]),
    .snp_dest(snp_dest[5]),
    .snp_txn(snp_txn[5]),
    .snp_hi(snp_hi[5]),
    .snp_idx(snp_idx[5]),
    .snp_credit(snp_credit[5]),
    .miss_valid(miss_valid[5]),
    .miss_op(miss_op[5]),
    .miss_txn(miss_txn[5]),
    .miss_hi(miss_hi[5]),
    .miss_idx(miss_idx[5]),
    .miss_credit(miss_credit[5]),
    .wb_grant(wb_grant[5]),
    .wb_valid(wb_valid[5]),
    .wb_data(wb_data[5]),
    .ts_now(ts_now),
    .scale(scale),
    .ev_hit(ev_hit[5]),
    .ev_miss(ev_miss[5]),
    .ev_insert(ev_insert[5]),
    .ev_insert_part(ev_insert_part[5]),
    .ev_evict(ev_evict[5]),
    .ev_evict_part(ev_evict_part[5]),
    .init_done(init_done[5])
  );

  llc_subbank u_bank_6 (
    .clk(bank_clk[6]),
    .rst_n(bank_rst_n[6]),
    .scan_en(scan_en_gated),
    .scan_in(bank_scan_in[6]),
    .scan_out(bank_scan_out[6]),
    .req_valid(req_valid[6]),
    .req_op(req_op),
    .req_core(req_core),
    .req_part(req_part),
    .req_txn(req_txn),
    .req_hi(req_hi),
    .req_idx(req_idx),
    .req_credit(req_credit[6]),
    .wdat_credit(wdat_credit[6]),
    .wr_valid(wr_valid[6]),
    .wr_fill(wr_fill[6]),
    .wr_txn(wr_txn[6]),
    .wr_flit(wr_flit[6]),
    .wr_data(wr_data[6]),
    .ret_next(ret_next[6]),
    .ret_valid(ret_valid[6]),
    .ret_op(ret_op[6]),
    .ret_core(ret_core[6]),
    .ret_flit(ret_flit[6]),
    .ret_hi(ret_hi[6]),
    .ret_idx(ret_idx[6]),
    .ret_data(ret_data[6]),
    .ret_credit(ret_credit[6]),
    .snp_valid(snp_valid[6]),
    .snp_op(snp_op[6]),
    .snp_group(snp_group[6]),
    .snp_dest(snp_dest[6]),
    .snp_txn(snp_txn[6]),
    .snp_hi(snp_hi[6]),
    .snp_idx(snp_idx[6]),
    .snp_credit(snp_credit[6]),
    .miss_valid(miss_valid[6]),
    .miss_op(miss_op[6]),
    .miss_txn(miss_txn[6]),
    .miss_hi(miss_hi[6]),
    .miss_idx(miss_idx[6]),
    .miss_credit(miss_credit[6]),
    .wb_grant(wb_grant[6]),
    .wb_valid(wb_valid[6]),
    .wb_data(wb_data[6]),
    .ts_now(ts_now),
    .scale(scale),
    .ev_hit(ev_hit[6]),
    .ev_miss(ev_miss[6]),
    .ev_insert(ev_insert[6]),
    .ev_insert_part(ev_insert_part[6]),
    .ev_evict(ev_evict[6]),
    .ev_evict_part(ev_evict_part[6]),
    .init_done(init_done[6])
  );

  llc_subbank u_bank_7 (
    .clk(bank_clk[7]),
    .rst_n(bank_rst_n[7]),
    .scan_en(scan_en_gated),
    .scan_in(bank_scan_in[7]),
    .scan_out(bank_scan_out[7]),
    .req_valid(req_valid[7]),
    .req_op(req_op),
    .req_core(req_core),
    .req_part(req_part),
    .req_txn(req_txn),
    .req_hi(req_hi),
    .req_idx(req_idx),
    .req_credit(req_credit[7]),
    .wdat_credit(wdat_credit[7]),
    .wr_valid(wr_valid[7]),
    .wr_fill(wr_fill[7]),
    .wr_txn(wr_txn[7]),
    .wr_flit(wr_flit[7]),
    .wr_data(wr_data[7]),
    .ret_next(ret_next[7]),
    .ret_valid(ret_valid[7]),
    .ret_op(ret_op[7]),
    .ret_core(ret_core[7]),
    .ret_flit(ret_flit[7]),
    .ret_hi(ret_hi[7]),
    .ret_idx(ret_idx[7]),
    .ret_data(ret_data[7]),
    .ret_credit(ret_credit[7]),
    .snp_valid(snp_valid[7]),
    .snp_op(snp_op[7]),
    .snp_group(snp_group[7]),
    .snp_dest(snp_dest[7]),
    .snp_txn(snp_txn[7]),
    .snp_hi(snp_hi[7]),
    .snp_idx(snp_idx[7]),
    .snp_credit(snp_credit[7]),
    .miss_valid(miss_valid[7]),
    .miss_op(miss_op[7]),
    .miss_txn(miss_txn[7]),
    .miss_hi(miss_hi[7]),
    .miss_idx(miss_idx[7]),
    .miss_credit(miss_credit[7]),
    .wb_grant(wb_grant[7]),
    .wb_valid(wb_valid[7]),
    .wb_data(wb_data[7]),
    .ts_now(ts_now),
    .scale(scale),
    .ev_hit(ev_hit[7]),
    .ev_miss(ev_miss[7]),
    .ev_insert(ev_insert[7]),
    .ev_insert_part(ev_insert_part[7]),
    .ev_evict(ev_evict[7]),
    .ev_evict_part(ev_evict_part[7]),
    .init_done(init_done[7])
  );

endmodule
