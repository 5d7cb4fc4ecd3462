// Bidarka-TLK top level: input stage, stations, seed queues, tables, merge, BIST
module tlk_top
  import tlk_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [SUPERLAYERS*SLOTS*SEGW-1:0] seg_data,
  output logic [127:0]                      trk_data,
  input  logic                              scan_en,
  input  logic                              test_mode,
  // scan_in[SCAN_TOP-1:0] is read only once the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NSCAN-1:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NSCAN-1:0]                  scan_out,
  input  logic                              bist_en,
  input  logic                              bist_start,
  output logic                              bist_done,
  output logic [7:0]                        bist_fail
);

  if ((SECTORS % 4 != 0) || (SECTORS < 64) || (SECTORS > 160)) begin : g_size_check
    $error("SECTORS must be a multiple of 4 from 64 to 160");
  end

  localparam int CMD_STAGES = 3;
  localparam int FAIL_STAGES = 3;
  localparam int COMMON = 4;

  // reset tree
  logic [4:0] reset_n;
  logic [3:0] linker_rst_n;

  tlk_reset_tree u_reset_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_n     (reset_n),
    .linker_rst_n(linker_rst_n)
  );

  // input stage
  logic                       config_cycle;
  logic [SLOTS-1:0][SEGW-1:0] config_words;
  logic [3:0]                 enable;
  logic [CANDS-1:0][3:0]      cand_quadrants;
  logic [CANDS-1:0][7:0]      cand_sector;
  logic [CANDS-1:0][9:0]      cand_drift;
  logic [CANDS-1:0]           cand_lr;
  logic [3:0][SLOTS-1:0][SLOTS-1:0] seed_pick;
  logic [3:0][2:0]            seed_count;
  logic [SLOTS-1:0][9:0]      seed_drift;
  logic [SLOTS-1:0]           seed_lr;
  logic [SLOTS-1:0][WS-1:0]   seed_sector;
  logic [ARRW-1:0]            arrival;

  tlk_input_stage u_input_stage (
    .clk           (clk),
    .reset_n       (reset_n[COMMON]),
    .scan_en       (scan_en),
    .seg_data      (seg_data),
    .enable        (enable),
    .config_cycle  (config_cycle),
    .config_words  (config_words),
    .cand_quadrants(cand_quadrants),
    .cand_sector   (cand_sector),
    .cand_drift    (cand_drift),
    .cand_lr       (cand_lr),
    .seed_pick     (seed_pick),
    .seed_count    (seed_count),
    .seed_drift    (seed_drift),
    .seed_lr       (seed_lr),
    .seed_sector   (seed_sector),
    .arrival       (arrival)
  );

  // configuration decoder
  logic        table_valid;
  logic        table_select;
  logic [1:0]  table_quadrant;
  logic [8:0]  table_address;
  logic [31:0] table_data;
  logic [3:0]  param_valid;
  logic        param_select;
  logic [31:0] param_data;

  tlk_config_decoder u_config_decoder (
    .clk           (clk),
    .reset_n       (reset_n[COMMON]),
    .scan_en       (scan_en),
    .bist_en       (bist_en),
    .test_mode     (test_mode),
    .config_cycle  (config_cycle),
    .config_words  (config_words),
    .enable        (enable),
    .table_valid   (table_valid),
    .table_select  (table_select),
    .table_quadrant(table_quadrant),
    .table_address (table_address),
    .table_data    (table_data),
    .param_valid   (param_valid),
    .param_select  (param_select),
    .param_data    (param_data)
  );

  // memory BIST controller at the west
  bist_cmd_t  bist_cmd;
  logic [7:0] collar_fail;

  tlk_bist_ctrl #(
    .CMD_STAGES (CMD_STAGES),
    .FAIL_STAGES(FAIL_STAGES)
  ) u_bist_ctrl (
    .clk       (clk),
    .rst_n     (reset_n[COMMON]),
    .scan_en   (scan_en),
    .bist_en   (bist_en),
    .bist_start(bist_start),
    .cmd       (bist_cmd),
    .fail      (collar_fail),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // partition ports
  logic [3:0][CANDS*CW-1:0]    cand_data;
  logic [3:0][TAGW-1:0]        cand_tag;
  logic [3:0]                  linker_seed_valid;
  logic [3:0][LW-1:0]          linker_seed_index;
  logic [3:0][9:0]             linker_seed_drift;
  logic [3:0][ARRW-1:0]        linker_seed_arrival;
  logic [3:0][31:0]            linker_seed_window;
  logic [3:0][31:0]            linker_seed_offset;
  logic [3:0]                  cfg_valid;
  logic [3:0]                  cfg_select;
  logic [3:0][31:0]            cfg_data;
  logic [3:0]                  trk_valid;
  logic [3:0][LW-1:0]          trk_index;
  logic [3:0][TIMEW-1:0]       trk_time;
  logic [3:0][3:0]             trk_mask;
  logic [3:0]                  trk_refit;
  logic [3:0][3:0]             trk_lr;
  logic [3:0][OUTER*LW-1:0]    trk_key_index;
  logic [3:0][OUTER*TAGW-1:0]  trk_key_tag;
  logic [3:0][SCAN_LINKER-1:0] linker_scan_in;
  logic [3:0][SCAN_LINKER-1:0] linker_scan_out;

  // quadrants
  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    logic [CANDS-1:0] member;

    for (genvar j = 0; j < CANDS; j++) begin : g_member
      assign member[j] = cand_quadrants[j][q];
    end

    tlk_station #(
      .QUADRANT(q)
    ) u_station (
      .clk         (clk),
      .reset_n     (reset_n[q]),
      .scan_en     (scan_en),
      .member      (member),
      .sector      (cand_sector),
      .drift       (cand_drift),
      .lr          (cand_lr),
      .tag         (arrival[TAGW-1:0]),
      .param_valid (param_valid[q]),
      .param_select(param_select),
      .param_data  (param_data),
      .cand_data   (cand_data[q]),
      .cand_tag    (cand_tag[q]),
      .cfg_valid   (cfg_valid[q]),
      .cfg_select  (cfg_select[q]),
      .cfg_data    (cfg_data[q])
    );

    logic            head_valid;
    logic [9:0]      head_drift;
    logic            head_lr;
    logic [WS-1:0]   head_sector;
    logic [ARRW-1:0] head_arrival;

    tlk_seed_queue u_queue (
      .clk          (clk),
      .reset_n      (reset_n[q]),
      .scan_en      (scan_en),
      .arrive_pick  (seed_pick[q]),
      .arrive_count (seed_count[q]),
      .arrive_drift (seed_drift),
      .arrive_lr    (seed_lr),
      .arrive_sector(seed_sector),
      .arrival      (arrival),
      .head_valid   (head_valid),
      .head_drift   (head_drift),
      .head_lr      (head_lr),
      .head_sector  (head_sector),
      .head_arrival (head_arrival)
    );

    // BIST stages, equal depth to every quadrant
    bist_cmd_t  quadrant_cmd;
    logic [1:0] quadrant_fail;

    tlk_bist_pipe #(
      .WIDTH ($bits(bist_cmd_t)),
      .STAGES(CMD_STAGES)
    ) u_command_pipe (
      .clk     (clk),
      .rst_n   (reset_n[q]),
      .in_data (bist_cmd),
      .out_data(quadrant_cmd)
    );

    tlk_bist_pipe #(
      .WIDTH (2),
      .STAGES(FAIL_STAGES)
    ) u_fail_pipe (
      .clk     (clk),
      .rst_n   (reset_n[q]),
      .in_data (quadrant_fail),
      .out_data(collar_fail[2*q +: 2])
    );

    tlk_table_access u_table (
      .clk          (clk),
      .reset_n      (reset_n[q]),
      .scan_en      (scan_en),
      .bist_en      (bist_en),
      .test_mode    (test_mode),
      .bist_cmd     (quadrant_cmd),
      .bist_fail    (quadrant_fail),
      .head_valid   (head_valid),
      .head_drift   (head_drift),
      .head_lr      (head_lr),
      .head_sector  (head_sector),
      .head_arrival (head_arrival),
      .write_request(table_valid & (table_quadrant == 2'(q))),
      .write_select (table_select),
      .write_address(table_address),
      .write_data   (table_data),
      .seed_valid   (linker_seed_valid[q]),
      .seed_index   (linker_seed_index[q]),
      .seed_drift   (linker_seed_drift[q]),
      .seed_arrival (linker_seed_arrival[q]),
      .seed_window  (linker_seed_window[q]),
      .seed_offset  (linker_seed_offset[q])
    );

    // partition scan chains, 0 at the pins outside scan test
    assign linker_scan_in[q] = scan_in[SCAN_TOP + SCAN_LINKER*q +: SCAN_LINKER];
    assign scan_out[SCAN_TOP + SCAN_LINKER*q +: SCAN_LINKER] = linker_scan_out[q] & {SCAN_LINKER{test_mode}};
  end

  // The top's own chains are stitched after placement, so their pins carry
  // nothing in RTL.
  assign scan_out[SCAN_TOP-1:0] = '0;

  // partitions, quadrant 0 at the west
  tlk_linker u_linker0 (
    .clk          (clk),
    .rst_n        (linker_rst_n[0]),
    .cand_data    (cand_data[0]),
    .cand_tag     (cand_tag[0]),
    .seed_valid   (linker_seed_valid[0]),
    .seed_index   (linker_seed_index[0]),
    .seed_drift   (linker_seed_drift[0]),
    .seed_arrival (linker_seed_arrival[0]),
    .seed_window  (linker_seed_window[0]),
    .seed_offset  (linker_seed_offset[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_select   (cfg_select[0]),
    .cfg_data     (cfg_data[0]),
    .trk_valid    (trk_valid[0]),
    .trk_index    (trk_index[0]),
    .trk_time     (trk_time[0]),
    .trk_mask     (trk_mask[0]),
    .trk_refit    (trk_refit[0]),
    .trk_lr       (trk_lr[0]),
    .trk_key_index(trk_key_index[0]),
    .trk_key_tag  (trk_key_tag[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (linker_scan_in[0]),
    .scan_out     (linker_scan_out[0])
  );

  tlk_linker u_linker1 (
    .clk          (clk),
    .rst_n        (linker_rst_n[1]),
    .cand_data    (cand_data[1]),
    .cand_tag     (cand_tag[1]),
    .seed_valid   (linker_seed_valid[1]),
    .seed_index   (linker_seed_index[1]),
    .seed_drift   (linker_seed_drift[1]),
    .seed_arrival (linker_seed_arrival[1]),
    .seed_window  (linker_seed_window[1]),
    .seed_offset  (linker_seed_offset[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_select   (cfg_select[1]),
    .cfg_data     (cfg_data[1]),
    .trk_valid    (trk_valid[1]),
    .trk_index    (trk_index[1]),
    .trk_time     (trk_time[1]),
    .trk_mask     (trk_mask[1]),
    .trk_refit    (trk_refit[1]),
    .trk_lr       (trk_lr[1]),
    .trk_key_index(trk_key_index[1]),
    .trk_key_tag  (trk_key_tag[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (linker_scan_in[1]),
    .scan_out     (linker_scan_out[1])
  );

  tlk_linker u_linker2 (
    .clk          (clk),
    .rst_n        (linker_rst_n[2]),
    .cand_data    (cand_data[2]),
    .cand_tag     (cand_tag[2]),
    .seed_valid   (linker_seed_valid[2]),
    .seed_index   (linker_seed_index[2]),
    .seed_drift   (linker_seed_drift[2]),
    .seed_arrival (linker_seed_arrival[2]),
    .seed_window  (linker_seed_window[2]),
    .seed_offset  (linker_seed_offset[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_select   (cfg_select[2]),
    .cfg_data     (cfg_data[2]),
    .trk_valid    (trk_valid[2]),
    .trk_index    (trk_index[2]),
    .trk_time     (trk_time[2]),
    .trk_mask     (trk_mask[2]),
    .trk_refit    (trk_refit[2]),
    .trk_lr       (trk_lr[2]),
    .trk_key_index(trk_key_index[2]),
    .trk_key_tag  (trk_key_tag[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (linker_scan_in[2]),
    .scan_out     (linker_scan_out[2])
  );

  tlk_linker u_linker3 (
    .clk          (clk),
    .rst_n        (linker_rst_n[3]),
    .cand_data    (cand_data[3]),
    .cand_tag     (cand_tag[3]),
    .seed_valid   (linker_seed_valid[3]),
    .seed_index   (linker_seed_index[3]),
    .seed_drift   (linker_seed_drift[3]),
    .seed_arrival (linker_seed_arrival[3]),
    .seed_window  (linker_seed_window[3]),
    .seed_offset  (linker_seed_offset[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_select   (cfg_select[3]),
    .cfg_data     (cfg_data[3]),
    .trk_valid    (trk_valid[3]),
    .trk_index    (trk_index[3]),
    .trk_time     (trk_time[3]),
    .trk_mask     (trk_mask[3]),
    .trk_refit    (trk_refit[3]),
    .trk_lr       (trk_lr[3]),
    .trk_key_index(trk_key_index[3]),
    .trk_key_tag  (trk_key_tag[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (linker_scan_in[3]),
    .scan_out     (linker_scan_out[3])
  );

  // merge in the south band
  tlk_merge u_merge (
    .clk          (clk),
    .reset_n      (reset_n[COMMON]),
    .scan_en      (scan_en),
    .trk_valid    (trk_valid),
    .trk_index    (trk_index),
    .trk_time     (trk_time),
    .trk_mask     (trk_mask),
    .trk_refit    (trk_refit),
    .trk_lr       (trk_lr),
    .trk_key_index(trk_key_index),
    .trk_key_tag  (trk_key_tag),
    .trk_data     (trk_data)
  );

endmodule
