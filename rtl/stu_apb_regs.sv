// APB register file: staging registers, commit and discard requests, and the status view.
module stu_apb_regs (
  input  logic         pclk,
  input  logic [5:0]   apb_rst,     // leaves of the APB reset tree
  input  logic         core_rst_seen,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [42:0]  cfg_word,
  output logic         commit_req,
  input  logic         commit_ack,
  output logic         discard_req,
  input  logic         discard_ack,
  input  logic [102:0] status_word
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_MODE        = 12'h010;
  localparam logic [11:0] ADDR_VEC_GROUPS  = 12'h014;
  localparam logic [11:0] ADDR_PASS_GROUPS = 12'h018;
  localparam logic [11:0] ADDR_ACT_BASE    = 12'h01C;
  localparam logic [11:0] ADDR_WGT_BASE    = 12'h020;
  localparam logic [11:0] ADDR_LOAD_ROWS   = 12'h024;
  localparam logic [11:0] ADDR_SKIP_COUNT  = 12'h030;
  localparam logic [11:0] ADDR_PASS_COUNT  = 12'h034;
  localparam logic [11:0] ADDR_PASS_CYCLES = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h5354_5501;

  // Requests and acknowledges are cleared while either clock domain is in reset.
  logic handshake_reset;
  assign handshake_reset = apb_rst[4] | core_rst_seen;

  // The snapshot takes reset a cycle after CORE_RESET shows, so its fields
  // are masked meanwhile and no read finds both.
  logic [102:0] status_seen;
  assign status_seen = core_rst_seen ? '0 : status_word;

  // STAGING REGISTERS
  logic       mode_load;
  logic       mode_keep;
  logic [8:0] vec_groups;
  logic [6:0] pass_groups;
  logic [7:0] act_base;
  logic [7:0] wgt_base;
  logic [8:0] load_rows;

  logic [42:0] staging_word;
  assign staging_word = {mode_keep, mode_load, load_rows, wgt_base, act_base, pass_groups, vec_groups};

  // PENDING FLAGS
  logic commit_pending;
  logic discard_pending;
  assign commit_pending = commit_req ^ commit_ack;
  assign discard_pending = discard_req ^ discard_ack;

  // CONFIGURATION RANGE
  logic [9:0] pass_end;
  logic [9:0] pass_row_end;
  logic [9:0] load_row_end;
  assign pass_end = {2'b00, act_base} + {3'b000, pass_groups};
  assign pass_row_end = {2'b00, wgt_base} + {1'b0, pass_groups, 2'b00};
  assign load_row_end = {2'b00, wgt_base} + {1'b0, load_rows};

  logic compute_valid;
  logic load_valid;
  logic config_valid;
  assign compute_valid = (pass_groups != 7'd0) & (vec_groups <= 9'd256) & (pass_end <= {1'b0, vec_groups}) & (pass_row_end <= 10'd256);
  assign load_valid = (load_rows != 9'd0) & (load_row_end <= 10'd256);
  assign config_valid = mode_load ? load_valid : compute_valid;

  // ADDRESS DECODE
  logic [11:0] address;
  assign address = {apb_paddr[11:2], 2'b00};

  logic        address_known;
  logic        address_writable;
  logic [31:0] read_value;

  always_comb begin
    address_known = 1'b1;
    address_writable = 1'b1;
    read_value = '0;
    case (address)
      ADDR_ID: begin
        address_writable = 1'b0;
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value = '0;
      end
      ADDR_STATUS: begin
        address_writable = 1'b0;
        read_value = {22'd0, discard_pending, status_seen[102:97], core_rst_seen, commit_pending, status_seen[96]};
      end
      ADDR_MODE: begin
        read_value = {30'd0, mode_keep, mode_load};
      end
      ADDR_VEC_GROUPS: begin
        read_value = {23'd0, vec_groups};
      end
      ADDR_PASS_GROUPS: begin
        read_value = {25'd0, pass_groups};
      end
      ADDR_ACT_BASE: begin
        read_value = {24'd0, act_base};
      end
      ADDR_WGT_BASE: begin
        read_value = {24'd0, wgt_base};
      end
      ADDR_LOAD_ROWS: begin
        read_value = {23'd0, load_rows};
      end
      ADDR_SKIP_COUNT: begin
        address_writable = 1'b0;
        read_value = status_seen[31:0];
      end
      ADDR_PASS_COUNT: begin
        address_writable = 1'b0;
        read_value = status_seen[63:32];
      end
      ADDR_PASS_CYCLES: begin
        address_writable = 1'b0;
        read_value = status_seen[95:64];
      end
      default: begin
        address_known = 1'b0;
      end
    endcase
  end

  // ERROR RULES
  logic ctrl_error;
  logic access_error;
  assign ctrl_error = apb_pwdata[0] & (apb_pwdata[1] | core_rst_seen | commit_pending | ~config_valid);
  assign access_error = ~address_known | (apb_pwrite & ~address_writable) | (apb_pwrite & (address == ADDR_CTRL) & ctrl_error);

  // TRANSFER PHASES
  // The response is decided in the setup phase and registered for the access
  // phase. An access phase whose setup fell in reset is decided in its first
  // cycle, so it completes one cycle late instead of hanging the bus.
  logic decide;
  logic complete;
  logic write_done;
  assign decide = apb_psel & ~(apb_penable & apb_pready);
  assign complete = apb_psel & apb_penable & apb_pready;
  assign write_done = complete & apb_pwrite & ~apb_pslverr;

  always_ff @(posedge pclk) begin
    if (apb_rst[0]) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata[15:0] <= '0;
    end else begin
      apb_pready <= 1'b1;
      apb_pslverr <= decide & access_error;
      apb_prdata[15:0] <= (decide & ~apb_pwrite & ~access_error) ? read_value[15:0] : '0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_rst[1]) begin
      apb_prdata[31:16] <= '0;
    end else begin
      apb_prdata[31:16] <= (decide & ~apb_pwrite & ~access_error) ? read_value[31:16] : '0;
    end
  end

  // STAGING WRITES
  // Each group of staging registers takes its own leaf of the reset tree.
  always_ff @(posedge pclk) begin
    if (apb_rst[2]) begin
      vec_groups <= 9'd64;
      pass_groups <= 7'd64;
    end else if (write_done) begin
      if (address == ADDR_VEC_GROUPS) begin
        vec_groups <= apb_pwdata[8:0];
      end
      if (address == ADDR_PASS_GROUPS) begin
        pass_groups <= apb_pwdata[6:0];
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_rst[3]) begin
      mode_load <= 1'b0;
      mode_keep <= 1'b0;
      act_base <= 8'd0;
    end else if (write_done) begin
      if (address == ADDR_MODE) begin
        mode_load <= apb_pwdata[0];
        mode_keep <= apb_pwdata[1];
      end
      if (address == ADDR_ACT_BASE) begin
        act_base <= apb_pwdata[7:0];
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_rst[5]) begin
      wgt_base <= 8'd0;
    end else if (write_done && address == ADDR_WGT_BASE) begin
      wgt_base <= apb_pwdata[7:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_rst[4]) begin
      load_rows <= 9'd256;
    end else if (write_done && address == ADDR_LOAD_ROWS) begin
      load_rows <= apb_pwdata[8:0];
    end
  end

  // COMMIT AND DISCARD
  // A DISCARD written while one is pending merges with it and sends no
  // second toggle, so the requests reach the core in the order written.
  logic ctrl_write;
  logic commit_write;
  logic discard_write;
  assign ctrl_write = write_done & (address == ADDR_CTRL);
  assign commit_write = ctrl_write & apb_pwdata[0];
  assign discard_write = ctrl_write & apb_pwdata[1] & ~discard_pending;

  always_ff @(posedge pclk) begin
    if (handshake_reset) begin
      cfg_word <= '0;
      commit_req <= 1'b0;
      discard_req <= 1'b0;
    end else begin
      if (commit_write) begin
        cfg_word <= staging_word;
        commit_req <= ~commit_req;
      end
      if (discard_write) begin
        discard_req <= ~discard_req;
      end
    end
  end

endmodule
