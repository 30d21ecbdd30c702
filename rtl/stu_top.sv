// Mareeba-STU top: ingress, buffers, weight store, feeder, drain, APB side and eight tiles.
module stu_top #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [31:0] tx_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [44:0] scan_in,     // top chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [44:0] scan_out
);

  localparam int TILES = 8;
  // The tiles are hardened at their own defaults, so LANES and CHAINS
  // must match stu_tile's; the tile is instantiated without overrides.
  localparam int CHAINS = 5;
  localparam int TILE_ROW_BITS = 36 * LANES;
  localparam int ROW_BITS = TILES * TILE_ROW_BITS;
  localparam int TILE_OUTPUTS = 4 * LANES;
  localparam int OUTPUTS = TILES * TILE_OUTPUTS;
  localparam int INDEX_BITS = $clog2(TILE_OUTPUTS);

  // CORE RESET TREE
  // rst_n or presetn, synchronized in clk: stages at edges 0 and 1, roots at
  // edge 2, leaves at edge 3, so every register behind a leaf, rx_ready and
  // tx_valid among them, takes reset at edge 4.
  logic [1:0]       core_pins;     // rst_n, presetn
  logic [1:0]       core_reset_root;
  logic [TILES-1:0] tile_reset;
  logic             cdc_core_reset;

  stu_sync #(
    .WIDTH (2)
  ) u_core_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   ({presetn, rst_n}),
    .q   (core_pins)
  );

  always_ff @(posedge clk) begin
    core_reset_root <= {2{~&core_pins}};
  end

  always_ff @(posedge clk) begin
    tile_reset <= {TILES{core_reset_root[0]}};
    cdc_core_reset <= core_reset_root[0];
  end

  // APB RESET TREES
  // presetn gives the APB side its reset, and rst_n seen in pclk tells it
  // that the core is in reset. Both have the same depth as the core tree.
  logic [1:0] apb_pins;            // presetn, rst_n
  logic       apb_reset_root;
  logic       core_seen_root;
  logic [5:0] regs_apb_reset;     // one leaf for each register group
  logic       cdc_apb_reset;
  logic       regs_core_seen;
  logic       cdc_core_seen;

  stu_sync #(
    .WIDTH (2)
  ) u_apb_reset_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   ({rst_n, presetn}),
    .q   (apb_pins)
  );

  always_ff @(posedge pclk) begin
    apb_reset_root <= ~apb_pins[0];
    core_seen_root <= ~apb_pins[1];
  end

  always_ff @(posedge pclk) begin
    regs_apb_reset <= {6{apb_reset_root}};
    cdc_apb_reset <= apb_reset_root;
    regs_core_seen <= core_seen_root;
    cdc_core_seen <= core_seen_root;
  end

  // APB SIDE AND CROSSINGS
  logic [42:0]  apb_cfg_word;
  logic         apb_commit_req;
  logic         apb_commit_ack;
  logic         apb_discard_req;
  logic         apb_discard_ack;
  logic [102:0] apb_status_word;
  logic [42:0]  core_cfg_word;
  logic         core_cfg_pulse;
  logic         core_cfg_applied;
  logic         core_discard_pulse;
  logic [102:0] core_status_word;

  stu_apb_regs u_apb_regs (
    .pclk          (pclk),
    .apb_rst       (regs_apb_reset),
    .core_rst_seen (regs_core_seen),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .cfg_word      (apb_cfg_word),
    .commit_req    (apb_commit_req),
    .commit_ack    (apb_commit_ack),
    .discard_req   (apb_discard_req),
    .discard_ack   (apb_discard_ack),
    .status_word   (apb_status_word)
  );

  stu_cdc u_cdc (
    .clk                (clk),
    .core_rst           (cdc_core_reset),
    .core_cfg_word      (core_cfg_word),
    .core_cfg_pulse     (core_cfg_pulse),
    .core_cfg_applied   (core_cfg_applied),
    .core_discard_pulse (core_discard_pulse),
    .core_status_word   (core_status_word),
    .pclk               (pclk),
    .apb_rst            (cdc_apb_reset),
    .core_rst_seen      (cdc_core_seen),
    .apb_cfg_word       (apb_cfg_word),
    .apb_commit_req     (apb_commit_req),
    .apb_commit_ack     (apb_commit_ack),
    .apb_discard_req    (apb_discard_req),
    .apb_discard_ack    (apb_discard_ack),
    .apb_status_word    (apb_status_word)
  );

  // CONFIGURATION
  logic       configured;
  logic       mode_load;
  logic       keep;
  logic [8:0] vec_groups;
  logic [6:0] pass_groups;
  logic [7:0] act_base;
  logic [7:0] wgt_base;
  logic [8:0] load_rows;
  logic       weights_ready;
  logic       apply;
  logic       next_configured;
  logic       next_mode_load;
  logic       next_commit_waiting;
  logic       ingress_boundary;
  logic       feeder_busy;
  logic [1:0] buffer_full;
  logic       load_complete;
  logic       weights_clear;

  stu_control u_control (
    .clk                 (clk),
    .reset_root          (core_reset_root[0]),
    .scan_en             (scan_en),
    .cfg_word            (core_cfg_word),
    .cfg_pulse           (core_cfg_pulse),
    .cfg_applied         (core_cfg_applied),
    .ingress_boundary    (ingress_boundary),
    .feeder_busy         (feeder_busy),
    .buffer_full         (buffer_full),
    .load_complete       (load_complete),
    .weights_clear       (weights_clear),
    .configured          (configured),
    .mode_load           (mode_load),
    .keep                (keep),
    .vec_groups          (vec_groups),
    .pass_groups         (pass_groups),
    .act_base            (act_base),
    .wgt_base            (wgt_base),
    .load_rows           (load_rows),
    .weights_ready       (weights_ready),
    .apply               (apply),
    .next_configured     (next_configured),
    .next_mode_load      (next_mode_load),
    .next_commit_waiting (next_commit_waiting)
  );

  // INGRESS
  logic         map_clear;
  logic         group_write;
  logic         vector_complete;
  logic         group_buffer;
  logic [7:0]   group_index;
  logic [63:0]  group_word;
  logic         vector_open;
  logic         word_write;
  logic [3:0]   word_macro;
  logic [7:0]   word_row;
  logic [127:0] word_data;
  logic [31:0]  skip_count;

  stu_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk                 (clk),
    .reset_root          (core_reset_root[1]),
    .scan_en             (scan_en),
    .rx_valid            (rx_valid),
    .rx_ready            (rx_ready),
    .rx_data             (rx_data),
    .configured          (configured),
    .mode_load           (mode_load),
    .vec_groups          (vec_groups),
    .wgt_base            (wgt_base),
    .load_rows           (load_rows),
    .apply               (apply),
    .next_configured     (next_configured),
    .next_mode_load      (next_mode_load),
    .next_commit_waiting (next_commit_waiting),
    .discard             (core_discard_pulse),
    .boundary            (ingress_boundary),
    .buffer_full         (buffer_full),
    .map_clear           (map_clear),
    .group_write         (group_write),
    .vector_complete     (vector_complete),
    .group_buffer        (group_buffer),
    .group_index         (group_index),
    .group_word          (group_word),
    .vector_open         (vector_open),
    .word_write          (word_write),
    .word_macro          (word_macro),
    .word_row            (word_row),
    .word_data           (word_data),
    .load_complete       (load_complete),
    .skip_count          (skip_count)
  );

  // ACTIVATION BUFFERS
  logic        act_read;
  logic [7:0]  act_index;
  logic [63:0] act_data;
  logic [3:0][15:0] map_select;
  logic [31:0] map_bits;
  logic        pass_start;
  logic        pass_kept;
  logic        buffer_free;
  logic        head;
  logic        kept;

  stu_act_buffer u_act_buffer (
    .clk             (clk),
    .reset_root      (core_reset_root[0]),
    .map_clear       (map_clear),
    .group_write     (group_write),
    .vector_complete (vector_complete),
    .group_buffer    (group_buffer),
    .group_index     (group_index),
    .group_word      (group_word),
    .act_read        (act_read),
    .act_index       (act_index),
    .act_data        (act_data),
    .map_select      (map_select),
    .map_bits        (map_bits),
    .pass_start      (pass_start),
    .pass_kept       (pass_kept),
    .buffer_free     (buffer_free),
    .buffer_full     (buffer_full),
    .head            (head),
    .kept            (kept)
  );

  // WEIGHT STORE
  logic                row_read;
  logic [7:0]          row_address;
  logic [1:0]          row_slot;
  logic [ROW_BITS-1:0] row_data;
  logic                weight_reading;

  stu_weight_store #(
    .LANES (LANES)
  ) u_weight_store (
    .clk         (clk),
    .reset_root  (core_reset_root[0]),
    .row_read    (row_read),
    .row_address (row_address),
    .word_write  (word_write),
    .word_macro  (word_macro),
    .word_row    (word_row),
    .word_data   (word_data),
    .row_data    (row_data),
    .reading     (weight_reading)
  );

  // FEEDER
  logic [3:0]            slot_clear;
  logic                  drain_active;
  logic                  drain_pending;
  logic                  drain_request;
  logic                  slots_landed;
  logic [63:0]           act_group;
  logic [TILES-1:0]      tile_valid;
  logic [TILES-1:0][1:0] tile_slot_index;
  logic [TILES-1:0]      tile_first;
  logic [TILES-1:0]      tile_act_load;
  logic [31:0]           pass_count;
  logic [31:0]           pass_cycles;

  stu_feeder #(
    .TILES (TILES)
  ) u_feeder (
    .clk           (clk),
    .reset_root    (core_reset_root[1]),
    .scan_en       (scan_en),
    .configured    (configured),
    .mode_load     (mode_load),
    .weights_ready (weights_ready),
    .keep          (keep),
    .pass_groups   (pass_groups),
    .act_base      (act_base),
    .wgt_base      (wgt_base),
    .buffer_full   (buffer_full),
    .head          (head),
    .kept          (kept),
    .pass_start    (pass_start),
    .pass_kept     (pass_kept),
    .buffer_free   (buffer_free),
    .weights_clear (weights_clear),
    .act_read      (act_read),
    .act_index     (act_index),
    .act_data      (act_data),
    .map_select    (map_select),
    .map_bits      (map_bits),
    .row_read      (row_read),
    .row_address   (row_address),
    .row_slot      (row_slot),
    .slot_clear    (slot_clear),
    .drain_active  (drain_active),
    .drain_pending (drain_pending),
    .drain_request (drain_request),
    .slots_landed  (slots_landed),
    .act_group     (act_group),
    .tile_valid    (tile_valid),
    .tile_index    (tile_slot_index),
    .tile_first    (tile_first),
    .tile_act_load (tile_act_load),
    .busy          (feeder_busy),
    .pass_count    (pass_count),
    .pass_cycles   (pass_cycles)
  );

  // DRAIN
  logic [TILES-1:0]                 tile_read;
  logic [TILES-1:0][INDEX_BITS-1:0] tile_drain_index;
  logic [TILES-1:0][31:0]           tile_data;
  logic                             drain_busy;
  logic [7:0]                       drain_output;

  stu_drain #(
    .LANES (LANES),
    .TILES (TILES)
  ) u_drain (
    .clk           (clk),
    .reset_root    (core_reset_root[1]),
    .scan_en       (scan_en),
    .drain_request (drain_request),
    .slots_landed  (slots_landed),
    .drain_active  (drain_active),
    .drain_pending (drain_pending),
    .slot_clear    (slot_clear),
    .tile_read     (tile_read),
    .tile_index    (tile_drain_index),
    .tile_data     (tile_data),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .busy          (drain_busy),
    .drain_output  (drain_output)
  );

  // STATUS
  // The completing message keeps BUSY up for the cycle before its buffer
  // reads full.
  logic busy;

  assign busy = vector_open | vector_complete | (|buffer_full) | feeder_busy | drain_busy;
  assign core_status_word = {kept, buffer_full, busy, weights_ready, configured & mode_load, configured,
                             pass_cycles, pass_count, skip_count};

  // TILES
  stu_tile u_tile_0 (
    .clk          (clk),
    .rst          (tile_reset[0]),
    .wgt_row      (row_data[TILE_ROW_BITS*0 +: TILE_ROW_BITS]),
    .act_group    (act_group),
    .ctl_valid    (tile_valid[0]),
    .ctl_index    (tile_slot_index[0]),
    .ctl_first    (tile_first[0]),
    .ctl_act_load (tile_act_load[0]),
    .drain_read   (tile_read[0]),
    .drain_index  (tile_drain_index[0]),
    .drain_data   (tile_data[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[CHAINS*0 +: CHAINS]),
    .scan_out     (scan_out[CHAINS*0 +: CHAINS])
  );

  stu_tile u_tile_1 (
    .clk          (clk),
    .rst          (tile_reset[1]),
    .wgt_row      (row_data[TILE_ROW_BITS*1 +: TILE_ROW_BITS]),
    .act_group    (act_group),
    .ctl_valid    (tile_valid[1]),
    .ctl_index    (tile_slot_index[1]),
    .ctl_first    (tile_first[1]),
    .ctl_act_load (tile_act_load[1]),
    .drain_read   (tile_read[1]),
    .drain_index  (tile_drain_index[1]),
    .drain_data   (tile_data[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[CHAINS*1 +: CHAINS]),
    .scan_out     (scan_out[CHAINS*1 +: CHAINS])
  );

  stu_tile u_tile_2 (
    .clk          (clk),
    .rst          (tile_reset[2]),
    .wgt_row      (row_data[TILE_ROW_BITS*2 +: TILE_ROW_BITS]),
    .act_group    (act_group),
    .ctl_valid    (tile_valid[2]),
    .ctl_index    (tile_slot_index[2]),
    .ctl_first    (tile_first[2]),
    .ctl_act_load (tile_act_load[2]),
    .drain_read   (tile_read[2]),
    .drain_index  (tile_drain_index[2]),
    .drain_data   (tile_data[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[CHAINS*2 +: CHAINS]),
    .scan_out     (scan_out[CHAINS*2 +: CHAINS])
  );

  stu_tile u_tile_3 (
    .clk          (clk),
    .rst          (tile_reset[3]),
    .wgt_row      (row_data[TILE_ROW_BITS*3 +: TILE_ROW_BITS]),
    .act_group    (act_group),
    .ctl_valid    (tile_valid[3]),
    .ctl_index    (tile_slot_index[3]),
    .ctl_first    (tile_first[3]),
    .ctl_act_load (tile_act_load[3]),
    .drain_read   (tile_read[3]),
    .drain_index  (tile_drain_index[3]),
    .drain_data   (tile_data[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[CHAINS*3 +: CHAINS]),
    .scan_out     (scan_out[CHAINS*3 +: CHAINS])
  );

  stu_tile u_tile_4 (
    .clk          (clk),
    .rst          (tile_reset[4]),
    .wgt_row      (row_data[TILE_ROW_BITS*4 +: TILE_ROW_BITS]),
    .act_group    (act_group),
    .ctl_valid    (tile_valid[4]),
    .ctl_index    (tile_slot_index[4]),
    .ctl_first    (tile_first[4]),
    .ctl_act_load (tile_act_load[4]),
    .drain_read   (tile_read[4]),
    .drain_index  (tile_drain_index[4]),
    .drain_data   (tile_data[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[CHAINS*4 +: CHAINS]),
    .scan_out     (scan_out[CHAINS*4 +: CHAINS])
  );

  stu_tile u_tile_5 (
    .clk          (clk),
    .rst          (tile_reset[5]),
    .wgt_row      (row_data[TILE_ROW_BITS*5 +: TILE_ROW_BITS]),
    .act_group    (act_group),
    .ctl_valid    (tile_valid[5]),
    .ctl_index    (tile_slot_index[5]),
    .ctl_first    (tile_first[5]),
    .ctl_act_load (tile_act_load[5]),
    .drain_read   (tile_read[5]),
    .drain_index  (tile_drain_index[5]),
    .drain_data   (tile_data[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[CHAINS*5 +: CHAINS]),
    .scan_out     (scan_out[CHAINS*5 +: CHAINS])
  );

  stu_tile u_tile_6 (
    .clk          (clk),
    .rst          (tile_reset[6]),
    .wgt_row      (row_data[TILE_ROW_BITS*6 +: TILE_ROW_BITS]),
    .act_group    (act_group),
    .ctl_valid    (tile_valid[6]),
    .ctl_index    (tile_slot_index[6]),
    .ctl_first    (tile_first[6]),
    .ctl_act_load (tile_act_load[6]),
    .drain_read   (tile_read[6]),
    .drain_index  (tile_drain_index[6]),
    .drain_data   (tile_data[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[CHAINS*6 +: CHAINS]),
    .scan_out     (scan_out[CHAINS*6 +: CHAINS])
  );

  stu_tile u_tile_7 (
    .clk          (clk),
    .rst          (tile_reset[7]),
    .wgt_row      (row_data[TILE_ROW_BITS*7 +: TILE_ROW_BITS]),
    .act_group    (act_group),
    .ctl_valid    (tile_valid[7]),
    .ctl_index    (tile_slot_index[7]),
    .ctl_first    (tile_first[7]),
    .ctl_act_load (tile_act_load[7]),
    .drain_read   (tile_read[7]),
    .drain_index  (tile_drain_index[7]),
    .drain_data   (tile_data[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[CHAINS*7 +: CHAINS]),
    .scan_out     (scan_out[CHAINS*7 +: CHAINS])
  );

  assign scan_out[44:40] = '0;

  // PIPELINE CHECKS
`ifndef SYNTHESIS
  // By the tile's contract a slot captured at the end of F2 is written by A4
  // at the end of F8, so a macro read at the end of F1 lands 7 cycles later.
  localparam int CAPTURE_TO_WRITE = 6;
  localparam int READ_TO_WRITE = 1 + CAPTURE_TO_WRITE;

  // The checks hold off while a reset pin is low and until the reset tree is
  // known, so that no simulation judges the cycles before the reset acts.
  logic check_reset;

  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_reset_root[0] === 1'b1) reset_seen <= 1'b1;
  end

  assign check_reset = !reset_seen || core_reset_root[0] !== 1'b0 || rst_n !== 1'b1 || presetn !== 1'b1;

  initial begin
    read_to_write_limit : assert (READ_TO_WRITE <= 10);
  end

  slot_reads_macros : assert property (
    @(posedge clk) disable iff (check_reset)
    row_read |=> weight_reading
  );

  read_reaches_tiles : assert property (
    @(posedge clk) disable iff (check_reset)
    weight_reading |=> &tile_valid
  );

  tiles_take_only_reads : assert property (
    @(posedge clk) disable iff (check_reset)
    |tile_valid |-> &tile_valid && $past(weight_reading) && $past(row_read, 2)
  );

  // A slot never issues before the previous pass's drain has started, and a
  // slot with index k that is issued before that drain has read output
  // OUTPUTS - 4 + k sees the read reach the last tile within 7 cycles, so the
  // accumulator is read no later than the slot's A4 writes it.
  slot_after_drain_start : assert property (
    @(posedge clk) disable iff (check_reset)
    row_read |-> !drain_pending
  );

  logic [3:0] owed;
  logic [3:0] read_seen;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      owed[k] = row_read && row_slot == 2'(k) && drain_active && drain_output <= 8'(OUTPUTS - 4 + k);
      read_seen[k] = tile_read[TILES-1] && tile_drain_index[TILES-1] == INDEX_BITS'(TILE_OUTPUTS - 4 + k);
    end
  end

  drain_reads_first : assert property (
    @(posedge clk) disable iff (check_reset)
    ($past(owed, 7) & ~(read_seen | $past(read_seen, 1) | $past(read_seen, 2) | $past(read_seen, 3)
                        | $past(read_seen, 4) | $past(read_seen, 5) | $past(read_seen, 6))) == 4'b0000
  );

  continuing_after_drain : assert property (
    @(posedge clk) disable iff (check_reset)
    pass_start && kept |-> !drain_active && !drain_pending
  );

  drain_after_last_update : assert property (
    @(posedge clk) disable iff (check_reset)
    $rose(drain_active) |-> !$past(row_read, 1) && !$past(row_read, 2)
                           && !$past(row_read, 3) && !$past(row_read, 4)
  );
`endif

endmodule
