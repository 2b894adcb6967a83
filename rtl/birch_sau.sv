module birch_sau import birch_sau_pkg::*; (
  input  logic                     clk,
  input  logic                     axi_clk,
  input  logic                     rst_n,
  input  logic                     axi_rst_n,
  input  logic                     bundle_valid,
  output logic                     bundle_ready,
  input  logic [OP_BITS*LANES-1:0] bundle_data,
  input  logic                     pulse_valid,
  output logic                     pulse_ready,
  input  logic [63:0]              pulse_data,
  input  logic                     pulse_last,
  output logic                     tile_valid,
  input  logic                     tile_ready,
  output logic [63:0]              tile_data,
  output logic                     tile_last,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [11:0]              s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [11:0]              s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int OP_FIELDS = 13;
  localparam int OP_GROUP_WIDTH = LANES_PER_PART * (PIXEL_BITS + 1);
  localparam int LOAD_WIDTH = LANES_PER_PART + 1 + 2 + WORD_ADDR_BITS + 64;
  localparam int LANE_BITS = 3;

  // resets
  logic             core_rst_n;
  logic             axi_srst_n;
  logic [PARTS-1:0] part_rst_n;
  logic             parts_running;

  sau_reset u_reset (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .axi_srst_n(axi_srst_n),
    .part_rst_n(part_rst_n),
    .parts_running(parts_running)
  );

  // registers
  logic [TILE_ORIGIN_BITS-1:0] cfg_tile_x0;
  logic [TILE_ORIGIN_BITS-1:0] cfg_tile_y0;
  logic [PITCH_BITS-1:0]       cfg_tile_pitch;
  logic                        cmd_unload;
  logic                        st_unloading;
  logic                        ev_tile_done;
  logic                        ev_pulse_err;
  logic                        ev_accept;
  logic [BANKS-1:0]            ev_dispatch;
  logic [BANKS*4-1:0]          ev_dispatch_count;

  sau_axi_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_srst_n(axi_srst_n),
    .test_mode(test_mode),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .cfg_tile_x0(cfg_tile_x0),
    .cfg_tile_y0(cfg_tile_y0),
    .cfg_tile_pitch(cfg_tile_pitch),
    .cmd_unload(cmd_unload),
    .st_unloading(st_unloading),
    .ev_tile_done(ev_tile_done),
    .ev_pulse_err(ev_pulse_err),
    .ev_accept(ev_accept),
    .ev_dispatch(ev_dispatch),
    .ev_dispatch_count(ev_dispatch_count)
  );

  // bundle buffer (E0)
  logic [LANES*OP_FIELDS-1:0] bundle_fields;
  logic                       hold_next;
  logic                       pop;
  logic                       head_valid;
  logic [LANES*OP_FIELDS-1:0] head_data;
  logic                       skid_empty;

  for (genvar l = 0; l < LANES; l++) begin : g_bundle_fields
    assign bundle_fields[l*OP_FIELDS +: OP_FIELDS] = bundle_data[l*OP_BITS +: OP_FIELDS];
  end

  sau_skid #(
    .WIDTH(LANES * OP_FIELDS)
  ) u_skid (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(bundle_valid),
    .in_ready(bundle_ready),
    .in_data(bundle_fields),
    .hold_next(hold_next),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .empty(skid_empty),
    .accepted(ev_accept)
  );

  // compare and admission (E1, E2)
  logic [2*LANES-1:0]          window_full;
  logic [2*LANES-1:0]          window_empty;
  logic [LANES-1:0]            release_valid;
  logic [LANES-1:0]            release_window;
  logic [LANES-1:0]            issue_valid;
  logic [LANES*PIXEL_BITS-1:0] issue_pixel;
  logic [LANES-1:0]            issue_window;
  logic [3:0]                  admitted_updates;
  logic                        admit_busy;

  sau_admit u_admit (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .window_full(window_full),
    .release_valid(release_valid),
    .release_window(release_window),
    .op_valid(issue_valid),
    .op_pixel(issue_pixel),
    .op_window(issue_window),
    .admitted_updates(admitted_updates),
    .busy(admit_busy)
  );

  // window ownership
  logic                 start_valid;
  logic [LANE_BITS-1:0] start_lane;
  logic                 start_window;
  logic                 fill_valid;
  logic [LANE_BITS-1:0] fill_lane;
  logic                 fill_window;

  sau_windows #(
    .LANE_BITS(LANE_BITS)
  ) u_windows (
    .clk(clk),
    .rst_n(core_rst_n),
    .start_valid(start_valid),
    .start_lane(start_lane),
    .start_window(start_window),
    .fill_valid(fill_valid),
    .fill_lane(fill_lane),
    .fill_window(fill_window),
    .release_valid(release_valid),
    .release_window(release_window),
    .window_full(window_full),
    .window_empty(window_empty)
  );

  // operation transport (E3, E4)
  logic [PARTS*OP_GROUP_WIDTH-1:0] issue_groups;
  logic [LANES-1:0]                spine_valid;
  logic [PARTS*OP_GROUP_WIDTH-1:0] spine_groups;
  logic [LANES-1:0]                lane_valid;
  logic [PARTS*OP_GROUP_WIDTH-1:0] lane_groups;

  for (genvar p = 0; p < PARTS; p++) begin : g_issue_groups
    assign issue_groups[p*OP_GROUP_WIDTH +: OP_GROUP_WIDTH] = {
      issue_window[p*LANES_PER_PART +: LANES_PER_PART],
      issue_pixel[p*LANES_PER_PART*PIXEL_BITS +: LANES_PER_PART*PIXEL_BITS]
    };
  end

  sau_transport #(
    .GROUPS(PARTS),
    .VALIDS(LANES_PER_PART),
    .WIDTH(OP_GROUP_WIDTH)
  ) u_op_south (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(issue_valid),
    .in_data(issue_groups),
    .out_valid(spine_valid),
    .out_data(spine_groups)
  );

  sau_transport #(
    .GROUPS(PARTS),
    .VALIDS(LANES_PER_PART),
    .WIDTH(OP_GROUP_WIDTH)
  ) u_op_north (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(spine_valid),
    .in_data(spine_groups),
    .out_valid(lane_valid),
    .out_data(lane_groups)
  );

  // pulse records
  logic [PARTS-1:0]          decoded_valid;
  logic [LOAD_WIDTH-1:0]     decoded_beat;
  logic [LANES_PER_PART-1:0] decoded_lane;
  logic                      decoded_window;
  logic [1:0]                decoded_kind;
  logic [WORD_ADDR_BITS-1:0] decoded_word;
  logic [63:0]               decoded_data;

  sau_pulse_decoder #(
    .LANE_BITS(LANE_BITS)
  ) u_pulse (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .pulse_valid(pulse_valid),
    .pulse_ready(pulse_ready),
    .pulse_data(pulse_data),
    .pulse_last(pulse_last),
    .tile_x0(cfg_tile_x0),
    .tile_y0(cfg_tile_y0),
    .window_empty(window_empty),
    .start_valid(start_valid),
    .start_lane(start_lane),
    .start_window(start_window),
    .fill_valid(fill_valid),
    .fill_lane(fill_lane),
    .fill_window(fill_window),
    .load_valid(decoded_valid),
    .load_lane(decoded_lane),
    .load_window(decoded_window),
    .load_kind(decoded_kind),
    .load_word(decoded_word),
    .load_data(decoded_data),
    .pulse_error(ev_pulse_err)
  );

  assign decoded_beat = {decoded_lane, decoded_window, decoded_kind, decoded_word, decoded_data};

  logic [PARTS-1:0]          load_valid;
  logic [LOAD_WIDTH-1:0]     load_beat;
  logic [LANES_PER_PART-1:0] load_lane;
  logic                      load_window;
  logic [1:0]                load_kind;
  logic [WORD_ADDR_BITS-1:0] load_word;
  logic [63:0]               load_data;

  sau_transport #(
    .GROUPS(1),
    .VALIDS(PARTS),
    .WIDTH(LOAD_WIDTH)
  ) u_load (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(decoded_valid),
    .in_data(decoded_beat),
    .out_valid(load_valid),
    .out_data(load_beat)
  );

  assign {load_lane, load_window, load_kind, load_word, load_data} = load_beat;

  // partitions
  logic [LANES-1:0]                res_valid;
  logic [LANES*PIXEL_BITS-1:0]     res_pixel;
  logic [LANES*CONTRIB_BITS-1:0]   res_i;
  logic [LANES*CONTRIB_BITS-1:0]   res_q;
  logic [BANKS-1:0]                upd_valid;
  logic [BANKS-1:0]                upd_clear;
  logic [BANKS*BANK_ADDR_BITS-1:0] upd_addr;
  logic [BANKS*MERGED_BITS-1:0]    upd_i;
  logic [BANKS*MERGED_BITS-1:0]    upd_q;
  logic [BANKS-1:0]                rd_valid;
  logic [BANKS*2*ACC_BITS-1:0]     rd_data;
  logic [BANKS-1:0]                wr_done;

  sau_part u_part0 (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .cfg_pitch(cfg_tile_pitch),
    .op_valid(lane_valid[0*LANES_PER_PART +: LANES_PER_PART]),
    .op_pixel(lane_groups[0*OP_GROUP_WIDTH +: LANES_PER_PART*PIXEL_BITS]),
    .op_window(lane_groups[0*OP_GROUP_WIDTH + LANES_PER_PART*PIXEL_BITS +: LANES_PER_PART]),
    .res_valid(res_valid[0*LANES_PER_PART +: LANES_PER_PART]),
    .res_pixel(res_pixel[0*LANES_PER_PART*PIXEL_BITS +: LANES_PER_PART*PIXEL_BITS]),
    .res_i(res_i[0*LANES_PER_PART*CONTRIB_BITS +: LANES_PER_PART*CONTRIB_BITS]),
    .res_q(res_q[0*LANES_PER_PART*CONTRIB_BITS +: LANES_PER_PART*CONTRIB_BITS]),
    .load_valid(load_valid[0]),
    .load_lane(load_lane),
    .load_window(load_window),
    .load_kind(load_kind),
    .load_word(load_word),
    .load_data(load_data),
    .upd_valid(upd_valid[0]),
    .upd_clear(upd_clear[0]),
    .upd_addr(upd_addr[0*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .upd_i(upd_i[0*MERGED_BITS +: MERGED_BITS]),
    .upd_q(upd_q[0*MERGED_BITS +: MERGED_BITS]),
    .rd_valid(rd_valid[0]),
    .rd_data(rd_data[0*2*ACC_BITS +: 2*ACC_BITS]),
    .wr_done(wr_done[0])
  );

  sau_part u_part1 (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .cfg_pitch(cfg_tile_pitch),
    .op_valid(lane_valid[1*LANES_PER_PART +: LANES_PER_PART]),
    .op_pixel(lane_groups[1*OP_GROUP_WIDTH +: LANES_PER_PART*PIXEL_BITS]),
    .op_window(lane_groups[1*OP_GROUP_WIDTH + LANES_PER_PART*PIXEL_BITS +: LANES_PER_PART]),
    .res_valid(res_valid[1*LANES_PER_PART +: LANES_PER_PART]),
    .res_pixel(res_pixel[1*LANES_PER_PART*PIXEL_BITS +: LANES_PER_PART*PIXEL_BITS]),
    .res_i(res_i[1*LANES_PER_PART*CONTRIB_BITS +: LANES_PER_PART*CONTRIB_BITS]),
    .res_q(res_q[1*LANES_PER_PART*CONTRIB_BITS +: LANES_PER_PART*CONTRIB_BITS]),
    .load_valid(load_valid[1]),
    .load_lane(load_lane),
    .load_window(load_window),
    .load_kind(load_kind),
    .load_word(load_word),
    .load_data(load_data),
    .upd_valid(upd_valid[1]),
    .upd_clear(upd_clear[1]),
    .upd_addr(upd_addr[1*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .upd_i(upd_i[1*MERGED_BITS +: MERGED_BITS]),
    .upd_q(upd_q[1*MERGED_BITS +: MERGED_BITS]),
    .rd_valid(rd_valid[1]),
    .rd_data(rd_data[1*2*ACC_BITS +: 2*ACC_BITS]),
    .wr_done(wr_done[1])
  );

  sau_part u_part2 (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .cfg_pitch(cfg_tile_pitch),
    .op_valid(lane_valid[2*LANES_PER_PART +: LANES_PER_PART]),
    .op_pixel(lane_groups[2*OP_GROUP_WIDTH +: LANES_PER_PART*PIXEL_BITS]),
    .op_window(lane_groups[2*OP_GROUP_WIDTH + LANES_PER_PART*PIXEL_BITS +: LANES_PER_PART]),
    .res_valid(res_valid[2*LANES_PER_PART +: LANES_PER_PART]),
    .res_pixel(res_pixel[2*LANES_PER_PART*PIXEL_BITS +: LANES_PER_PART*PIXEL_BITS]),
    .res_i(res_i[2*LANES_PER_PART*CONTRIB_BITS +: LANES_PER_PART*CONTRIB_BITS]),
    .res_q(res_q[2*LANES_PER_PART*CONTRIB_BITS +: LANES_PER_PART*CONTRIB_BITS]),
    .load_valid(load_valid[2]),
    .load_lane(load_lane),
    .load_window(load_window),
    .load_kind(load_kind),
    .load_word(load_word),
    .load_data(load_data),
    .upd_valid(upd_valid[2]),
    .upd_clear(upd_clear[2]),
    .upd_addr(upd_addr[2*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .upd_i(upd_i[2*MERGED_BITS +: MERGED_BITS]),
    .upd_q(upd_q[2*MERGED_BITS +: MERGED_BITS]),
    .rd_valid(rd_valid[2]),
    .rd_data(rd_data[2*2*ACC_BITS +: 2*ACC_BITS]),
    .wr_done(wr_done[2])
  );

  sau_part u_part3 (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .cfg_pitch(cfg_tile_pitch),
    .op_valid(lane_valid[3*LANES_PER_PART +: LANES_PER_PART]),
    .op_pixel(lane_groups[3*OP_GROUP_WIDTH +: LANES_PER_PART*PIXEL_BITS]),
    .op_window(lane_groups[3*OP_GROUP_WIDTH + LANES_PER_PART*PIXEL_BITS +: LANES_PER_PART]),
    .res_valid(res_valid[3*LANES_PER_PART +: LANES_PER_PART]),
    .res_pixel(res_pixel[3*LANES_PER_PART*PIXEL_BITS +: LANES_PER_PART*PIXEL_BITS]),
    .res_i(res_i[3*LANES_PER_PART*CONTRIB_BITS +: LANES_PER_PART*CONTRIB_BITS]),
    .res_q(res_q[3*LANES_PER_PART*CONTRIB_BITS +: LANES_PER_PART*CONTRIB_BITS]),
    .load_valid(load_valid[3]),
    .load_lane(load_lane),
    .load_window(load_window),
    .load_kind(load_kind),
    .load_word(load_word),
    .load_data(load_data),
    .upd_valid(upd_valid[3]),
    .upd_clear(upd_clear[3]),
    .upd_addr(upd_addr[3*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .upd_i(upd_i[3*MERGED_BITS +: MERGED_BITS]),
    .upd_q(upd_q[3*MERGED_BITS +: MERGED_BITS]),
    .rd_valid(rd_valid[3]),
    .rd_data(rd_data[3*2*ACC_BITS +: 2*ACC_BITS]),
    .wr_done(wr_done[3])
  );

  // the top's own chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:PARTS*PART_SCAN_CHAINS] = '0;

  // merge (E29 to E31)
  logic [LANES-1:0]             grp_valid;
  logic [LANES*PIXEL_BITS-1:0]  grp_pixel;
  logic [LANES*MERGED_BITS-1:0] grp_i;
  logic [LANES*MERGED_BITS-1:0] grp_q;
  logic [LANES*4-1:0]           grp_count;

  sau_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .res_valid(res_valid),
    .res_pixel(res_pixel),
    .res_i(res_i),
    .res_q(res_q),
    .grp_valid(grp_valid),
    .grp_pixel(grp_pixel),
    .grp_i(grp_i),
    .grp_q(grp_q),
    .grp_count(grp_count)
  );

  // bank queues (E32)
  logic [BANKS-1:0]                q_valid;
  logic [BANKS*BANK_ADDR_BITS-1:0] q_addr;
  logic [BANKS*MERGED_BITS-1:0]    q_i;
  logic [BANKS*MERGED_BITS-1:0]    q_q;
  logic [BANKS*4-1:0]              q_count;

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    sau_bank_queue #(
      .BANK(b)
    ) u_queue (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .grp_valid(grp_valid),
      .grp_pixel(grp_pixel),
      .grp_i(grp_i),
      .grp_q(grp_q),
      .grp_count(grp_count),
      .q_valid(q_valid[b]),
      .q_addr(q_addr[b*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
      .q_i(q_i[b*MERGED_BITS +: MERGED_BITS]),
      .q_q(q_q[b*MERGED_BITS +: MERGED_BITS]),
      .q_count(q_count[b*4 +: 4])
    );
  end

  // unload and clear sweep
  logic                      sweep_issue;
  logic                      credit_ok;
  logic [BANKS-1:0]          clear_valid;
  logic [BANK_ADDR_BITS-1:0] clear_addr;
  logic                      collect;

  sau_sweep u_sweep (
    .clk(clk),
    .rst_n(core_rst_n),
    .parts_running(parts_running),
    .cmd_unload(cmd_unload),
    .skid_empty(skid_empty),
    .admit_busy(admit_busy),
    .admitted_updates(admitted_updates),
    .wr_done(wr_done),
    .credit_ok(credit_ok),
    .tile_done(ev_tile_done),
    .hold_next(hold_next),
    .issue(sweep_issue),
    .clear_valid(clear_valid),
    .clear_addr(clear_addr),
    .collect(collect),
    .unloading(st_unloading)
  );

  // The sweep runs only with every queue empty, so it shares the bank pins.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_pins
    assign upd_valid[b] = q_valid[b] || clear_valid[b];
    assign upd_clear[b] = clear_valid[b];
    assign upd_addr[b*BANK_ADDR_BITS +: BANK_ADDR_BITS] = clear_valid[b] ? clear_addr : q_addr[b*BANK_ADDR_BITS +: BANK_ADDR_BITS];
    assign upd_i[b*MERGED_BITS +: MERGED_BITS] = q_i[b*MERGED_BITS +: MERGED_BITS];
    assign upd_q[b*MERGED_BITS +: MERGED_BITS] = q_q[b*MERGED_BITS +: MERGED_BITS];
  end

  // bank writes reach the pins at P0
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_dispatch <= '0;
    end else begin
      ev_dispatch <= q_valid;
    end
  end

  always_ff @(posedge clk) begin
    ev_dispatch_count <= q_count;
  end

  // tile read path
  // A sweep clears one bank an edge, so the bank's read data is selected at the
  // die centre and only one beat runs down the spine instead of four.
  logic                  tile_read_valid;
  logic [2*ACC_BITS-1:0] tile_read_data;
  logic                  tile_centre_valid;
  logic [2*ACC_BITS-1:0] tile_centre_data;
  logic                  tile_spine_valid;
  logic [2*ACC_BITS-1:0] tile_spine_data;

  always_comb begin
    tile_read_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      tile_read_data = tile_read_data | (rd_valid[b] ? rd_data[b*2*ACC_BITS +: 2*ACC_BITS] : '0);
    end
  end

  assign tile_read_valid = collect && rd_valid != '0;

  sau_transport #(
    .GROUPS(1),
    .VALIDS(1),
    .WIDTH(2 * ACC_BITS)
  ) u_tile_centre (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(tile_read_valid),
    .in_data(tile_read_data),
    .out_valid(tile_centre_valid),
    .out_data(tile_centre_data)
  );

  sau_transport #(
    .GROUPS(1),
    .VALIDS(1),
    .WIDTH(2 * ACC_BITS)
  ) u_tile_spine (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(tile_centre_valid),
    .in_data(tile_centre_data),
    .out_valid(tile_spine_valid),
    .out_data(tile_spine_data)
  );

  // tile port
  sau_tile_port u_tile (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .write(tile_spine_valid),
    .write_data(tile_spine_data),
    .issue(sweep_issue),
    .credit_ok(credit_ok),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .tile_last(tile_last),
    .tile_done(ev_tile_done)
  );

endmodule
