// Control, status, parameter and table registers with their shadow and active copies.
module tnr_regfile #(
  parameter int SEGMENTS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   req,
  input  logic [11:0]            xfer_addr,
  input  logic [31:0]            xfer_wdata,
  input  logic                   xfer_write,
  output logic                   ack,
  output logic [31:0]            resp_rdata,
  output logic                   resp_error,
  input  logic                   pix_in_valid,
  input  logic                   pix_in_sof,
  input  logic                   sof_ok,
  output logic                   enable_s1,
  output logic [7:0]             motion_gain,
  output logic [7:0]             motion_weight,
  output logic [3:0]             count_max,
  output logic [3:0]             reset_level,
  output logic [32*SEGMENTS-1:0] luma_table,
  output logic [32*SEGMENTS-1:0] chroma_table,
  input  logic                   ev_ref_missing,
  input  logic                   ev_wb_overflow,
  input  logic                   ev_raster_error
);

  localparam logic [7:0] LATENCY = 8'd14;
  localparam int INDEX_BITS = $clog2(SEGMENTS);

  localparam logic [1:0] REGION_CONTROL = 2'd0;
  localparam logic [1:0] REGION_LUMA = 2'd1;
  localparam logic [1:0] REGION_CHROMA = 2'd2;

  localparam logic [7:0] INDEX_CTRL = 8'd0;
  localparam logic [7:0] INDEX_STATUS = 8'd1;
  localparam logic [7:0] INDEX_MOTION = 8'd2;
  localparam logic [7:0] INDEX_BLEND = 8'd3;
  localparam logic [7:0] INDEX_INFO = 8'd4;

  localparam logic [7:0]  RESET_GAIN = 8'h10;
  localparam logic [15:0] RESET_BLEND = {4'd12, 4'd15, 8'h20};

  // REQUEST HANDSHAKE
  logic req_sync;
  logic load_ok;
  logic take;

  tnr_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Table-load strobes see the core reset only through this stage, so that a strobe already
  // registered is never cut by the asynchronous clear.
  tnr_sync u_load_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (load_ok)
  );

  assign take = req_sync & ~ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // ADDRESS DECODE
  logic [1:0] region;
  logic [7:0] index;
  logic       table_hit;
  logic       control_hit;
  logic       mapped;
  logic       access_error;
  logic       sel_ctrl;
  logic       sel_status;
  logic       sel_motion;
  logic       sel_blend;

  assign region = xfer_addr[11:10];
  assign index = xfer_addr[9:2];
  assign table_hit = (index < 8'(SEGMENTS));
  assign control_hit = (index <= INDEX_INFO);

  always_comb begin
    case (region)
      REGION_CONTROL: mapped = control_hit;
      REGION_LUMA:    mapped = table_hit;
      REGION_CHROMA:  mapped = table_hit;
      default:        mapped = 1'b0;
    endcase
  end

  assign access_error = ~mapped | (xfer_write & (region == REGION_CONTROL) & (index == INDEX_INFO));

  assign sel_ctrl = (region == REGION_CONTROL) & (index == INDEX_CTRL);
  assign sel_status = (region == REGION_CONTROL) & (index == INDEX_STATUS);
  assign sel_motion = (region == REGION_CONTROL) & (index == INDEX_MOTION);
  assign sel_blend = (region == REGION_CONTROL) & (index == INDEX_BLEND);

  // LOAD STROBES
  // Neither strobe has an asynchronous clear: each drives the clock gates of many words, and
  // a clear near the loading edge could let some of them load and others not.
  logic write_strobe;
  logic copy_strobe;
  logic update_pending;

  always_ff @(posedge clk) begin
    write_strobe <= take & xfer_write & ~access_error & load_ok;
    copy_strobe <= pix_in_valid & pix_in_sof & sof_ok & update_pending & load_ok;
  end

  // SHADOW AND ACTIVE PARAMETERS
  logic        shadow_enable;
  logic [7:0]  shadow_gain;
  logic [15:0] shadow_blend;
  logic        active_enable;
  logic [15:0] active_blend;
  logic        ctrl_shadow_gclk;
  logic        motion_shadow_gclk;
  logic        blend_shadow_gclk;
  logic        ctrl_active_gclk;
  logic        motion_active_gclk;
  logic        blend_active_gclk;

  tnr_clock_gate u_ctrl_shadow_gate (
    .clk     (clk),
    .en      (write_strobe & sel_ctrl),
    .test_en (scan_en),
    .gclk    (ctrl_shadow_gclk)
  );

  tnr_clock_gate u_motion_shadow_gate (
    .clk     (clk),
    .en      (write_strobe & sel_motion),
    .test_en (scan_en),
    .gclk    (motion_shadow_gclk)
  );

  tnr_clock_gate u_blend_shadow_gate (
    .clk     (clk),
    .en      (write_strobe & sel_blend),
    .test_en (scan_en),
    .gclk    (blend_shadow_gclk)
  );

  tnr_clock_gate u_ctrl_active_gate (
    .clk     (clk),
    .en      (copy_strobe),
    .test_en (scan_en),
    .gclk    (ctrl_active_gclk)
  );

  tnr_clock_gate u_motion_active_gate (
    .clk     (clk),
    .en      (copy_strobe),
    .test_en (scan_en),
    .gclk    (motion_active_gclk)
  );

  tnr_clock_gate u_blend_active_gate (
    .clk     (clk),
    .en      (copy_strobe),
    .test_en (scan_en),
    .gclk    (blend_active_gclk)
  );

  always_ff @(posedge ctrl_shadow_gclk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_enable <= 1'b0;
    end else begin
      shadow_enable <= xfer_wdata[0];
    end
  end

  always_ff @(posedge motion_shadow_gclk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_gain <= RESET_GAIN;
    end else begin
      shadow_gain <= xfer_wdata[7:0];
    end
  end

  always_ff @(posedge blend_shadow_gclk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_blend <= RESET_BLEND;
    end else begin
      shadow_blend <= xfer_wdata[15:0];
    end
  end

  always_ff @(posedge ctrl_active_gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_enable <= 1'b0;
    end else begin
      active_enable <= shadow_enable;
    end
  end

  always_ff @(posedge motion_active_gclk or negedge rst_n) begin
    if (!rst_n) begin
      motion_gain <= RESET_GAIN;
    end else begin
      motion_gain <= shadow_gain;
    end
  end

  always_ff @(posedge blend_active_gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_blend <= RESET_BLEND;
    end else begin
      active_blend <= shadow_blend;
    end
  end

  assign motion_weight = active_blend[7:0];
  assign count_max = active_blend[11:8];
  assign reset_level = active_blend[15:12];

  // Stage 1 of the sof pair loads at the same edge as the active copy, so it takes the shadow
  // bit while the copy strobe is set.
  assign enable_s1 = copy_strobe ? shadow_enable : active_enable;

  // UPDATE REQUEST AND STATUS
  logic [2:0] status;
  logic [2:0] status_event;
  logic [2:0] status_clear;

  // The missing-reference event comes from stage 1, whose ENABLE is now the active one.
  assign status_event = {ev_raster_error, ev_wb_overflow, ev_ref_missing & active_enable};
  assign status_clear = (write_strobe & sel_status) ? xfer_wdata[2:0] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      status <= 3'd0;
    end else begin
      if (write_strobe & sel_ctrl & xfer_wdata[1]) begin
        update_pending <= 1'b1;
      end else if (copy_strobe) begin
        update_pending <= 1'b0;
      end
      status <= (status & ~status_clear) | status_event;
    end
  end

  // TABLES
  // Channel 0 is luma and channel 1 chroma, at regions 1 and 2.
  logic [31:0]            shadow_word [2][SEGMENTS];
  logic [32*SEGMENTS-1:0] active_table [2];

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    for (genvar word = 0; word < SEGMENTS; word++) begin : g_word
      logic        shadow_gclk;
      logic        active_gclk;
      logic [31:0] shadow;
      logic [31:0] active;

      tnr_clock_gate u_shadow_gate (
        .clk     (clk),
        .en      (write_strobe & (region == 2'(channel + 1)) & (index == 8'(word))),
        .test_en (scan_en),
        .gclk    (shadow_gclk)
      );

      tnr_clock_gate u_active_gate (
        .clk     (clk),
        .en      (copy_strobe),
        .test_en (scan_en),
        .gclk    (active_gclk)
      );

      always_ff @(posedge shadow_gclk) begin
        shadow <= xfer_wdata;
      end

      always_ff @(posedge active_gclk) begin
        active <= shadow;
      end

      assign shadow_word[channel][word] = shadow;
      assign active_table[channel][32*word +: 32] = active;
    end
  end

  assign luma_table = active_table[0];
  assign chroma_table = active_table[1];

  // READ
  logic [31:0] table_read;
  logic [31:0] control_read;
  logic [31:0] read_data;

  // Indexes at and above SEGMENTS answer with an error, and the bridge then returns 0.
  assign table_read = shadow_word[region[1]][index[INDEX_BITS-1:0]];

  always_comb begin
    case (index[2:0])
      3'd0:    control_read = {30'd0, update_pending, shadow_enable};
      3'd1:    control_read = {29'd0, status};
      3'd2:    control_read = {24'd0, shadow_gain};
      3'd3:    control_read = {16'd0, shadow_blend};
      default: control_read = {16'd0, LATENCY, 8'(SEGMENTS)};
    endcase
  end

  assign read_data = (region == REGION_CONTROL) ? control_read : table_read;

  logic resp_gclk;

  tnr_clock_gate u_resp_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (resp_gclk)
  );

  always_ff @(posedge resp_gclk) begin
    resp_error <= access_error;
    resp_rdata <= read_data;
  end

endmodule
