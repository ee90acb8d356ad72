// Crossing between the fabric and the core: handshake, status and configuration shadow.
module mrc_cdc #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              hclk,

  // HANDSHAKE
  input  logic              request,            // hclk
  output logic              request_sync,       // clk
  input  logic              acknowledge,        // clk
  output logic              acknowledge_sync,   // hclk

  // STATUS INTO THE FABRIC
  input  logic              reset,
  input  logic              busy,
  input  logic              armed,
  input  logic              open,
  input  logic              done,
  input  logic [2:0]        slot,
  output logic              core_reset_sync,
  output logic              busy_sync,
  output logic              armed_sync,
  output logic              open_sync,
  output logic              done_sync,
  output logic [2:0]        slot_sync,

  // CONFIGURATION FROM THE FABRIC
  input  logic              shadow_load,
  input  logic [LANES-1:0]  cfg_lane_enable,
  input  logic [2:0]        cfg_ref_lane,
  input  logic [2:0]        cfg_slot [LANES],
  input  logic [2:0]        cfg_kp,
  input  logic [3:0]        cfg_ki,
  input  logic [7:0]        cfg_gain_target,
  input  logic [3:0]        cfg_kg,
  input  logic              cfg_gain_enable,
  input  logic              cfg_adapt,
  input  logic [3:0]        cfg_mu,
  input  logic signed [5:0] cfg_h0,
  input  logic signed [5:0] cfg_h1,
  input  logic signed [5:0] cfg_h2,
  input  logic signed [5:0] cfg_h3,
  input  logic [2:0]        cfg_rel_shift,
  input  logic [7:0]        cfg_weight [LANES],
  input  logic [15:0]       cfg_phase [LANES],
  input  logic [11:0]       cfg_gain [LANES],
  input  logic signed [9:0] cfg_coef [8],

  // SHADOW
  output logic [LANES-1:0]  lane_enable,
  output logic [2:0]        ref_lane,
  output logic [2:0]        lane_slot [LANES],
  output logic [2:0]        kp,
  output logic [3:0]        ki,
  output logic [7:0]        gain_target,
  output logic [3:0]        kg,
  output logic              gain_enable,
  output logic              adapt,
  output logic [3:0]        mu,
  output logic signed [5:0] h0,
  output logic signed [5:0] h1,
  output logic signed [5:0] h2,
  output logic signed [5:0] h3,
  output logic [2:0]        rel_shift,
  output logic [7:0]        weight [LANES],
  output logic [15:0]       phase [LANES],
  output logic [11:0]       gain [LANES],
  output logic signed [9:0] coef [8]
);

  // HANDSHAKE SYNCHRONIZERS
  mrc_sync u_sync_request (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  mrc_sync u_sync_acknowledge (
    .clk(hclk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // STATUS SYNCHRONIZERS
  mrc_sync u_sync_core_reset (
    .clk(hclk),
    .d  (reset),
    .q  (core_reset_sync)
  );

  mrc_sync u_sync_busy (
    .clk(hclk),
    .d  (busy),
    .q  (busy_sync)
  );

  mrc_sync u_sync_armed (
    .clk(hclk),
    .d  (armed),
    .q  (armed_sync)
  );

  mrc_sync u_sync_open (
    .clk(hclk),
    .d  (open),
    .q  (open_sync)
  );

  mrc_sync u_sync_done (
    .clk(hclk),
    .d  (done),
    .q  (done_sync)
  );

  // Bitwise synchronizing of slot is safe. Slot changes only when an arm is accepted, in the cycle in which the core
  // raises the arm's acknowledge, and the arm's data phase holds the bus until that acknowledge has crossed, so slot has
  // settled by the time the data phase ends (Lochinver-MRC interface, STATUS).
  mrc_sync #(
    .WIDTH(3)
  ) u_sync_slot (
    .clk(hclk),
    .d  (slot),
    .q  (slot_sync)
  );

  // CONFIGURATION SHADOW
  // The start's data phase holds the bus, so the fabric registers are stable while they are copied.
  always_ff @(posedge clk) begin
    if (shadow_load) begin
      lane_enable <= cfg_lane_enable;
      ref_lane <= cfg_ref_lane;
      lane_slot <= cfg_slot;
      kp <= cfg_kp;
      ki <= cfg_ki;
      gain_target <= cfg_gain_target;
      kg <= cfg_kg;
      gain_enable <= cfg_gain_enable;
      adapt <= cfg_adapt;
      mu <= cfg_mu;
      h0 <= cfg_h0;
      h1 <= cfg_h1;
      h2 <= cfg_h2;
      h3 <= cfg_h3;
      rel_shift <= cfg_rel_shift;
      weight <= cfg_weight;
      phase <= cfg_phase;
      gain <= cfg_gain;
      coef <= cfg_coef;
    end
  end

endmodule
