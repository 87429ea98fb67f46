// ============================================================================
// ack_sync_miter.sv  Bridge against its unreset acknowledge stage
// ============================================================================

// One step of the global clock is 0.5 ns. clk toggles at every step, so it
// runs at 1.0 ns, the slowest fabric clock of the specification. mgmt_clk
// holds each level for at least four steps, so its period is 4.0 ns or
// longer, and its edges fall at any phase of clk on the step grid.
module ack_sync_miter #(
  parameter TEST_MODE = 0
) (
  input  wire        mgmt_advance,
  input  wire        rst_n,
  input  wire        mgmt_rst_n,
  input  wire        scan_en,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  input  wire [31:0] access_read_data
);

  reg         clk;
  reg         mgmt_clk;
  reg  [2:0]  mgmt_level_steps;

  wire        reset_n;
  wire        mgmt_reset_n;

  wire        design_ack;
  wire [31:0] design_rdata;
  wire        design_valid;
  wire        design_write;
  wire [15:0] design_address;
  wire [31:0] design_data;

  wire        mutant_ack;
  wire [31:0] mutant_rdata;
  wire        mutant_valid;
  wire        mutant_write;
  wire [15:0] mutant_address;
  wire [31:0] mutant_data;

  // ---------------------------------------------------------------- clocks
  always @($global_clock) begin
    clk <= !clk;
    if (mgmt_level_steps >= 3'd3 && mgmt_advance) begin
      mgmt_clk         <= !mgmt_clk;
      mgmt_level_steps <= 3'd0;
    end else if (mgmt_level_steps != 3'd7) begin
      mgmt_level_steps <= mgmt_level_steps + 3'd1;
    end
  end

  // ---------------------------------------------------------------- resets
  ivh_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (TEST_MODE != 0),
    .reset_out_n (reset_n)
  );

  ivh_reset_sync u_mgmt_reset_sync (
    .clk         (mgmt_clk),
    .reset_in_n  (mgmt_rst_n),
    .test_mode   (TEST_MODE != 0),
    .reset_out_n (mgmt_reset_n)
  );

  // Each reset pin stays low for at least 4 rising edges of its clock
  reg [2:0] reset_edges;
  reg [2:0] mgmt_reset_edges;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  always @(posedge mgmt_clk) begin
    if (mgmt_rst_n) begin
      mgmt_reset_edges <= 3'd0;
    end else if (mgmt_reset_edges != 3'd4) begin
      mgmt_reset_edges <= mgmt_reset_edges + 3'd1;
    end
  end

  always @* begin
    if (reset_edges != 3'd0 && reset_edges != 3'd4) begin
      assume (!rst_n);
    end
    if (mgmt_reset_edges != 3'd0 && mgmt_reset_edges != 3'd4) begin
      assume (!mgmt_rst_n);
    end
  end

  // ---------------------------------------------------------------- both bridges
  ivh_mgmt_bridge u_design (
    .scan_en           (scan_en),
    .mgmt_clk          (mgmt_clk),
    .mgmt_reset_n      (mgmt_reset_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (design_ack),
    .reg_rdata         (design_rdata),
    .clk               (clk),
    .reset_n           (reset_n),
    .access_valid      (design_valid),
    .access_write      (design_write),
    .access_address    (design_address),
    .access_write_data (design_data),
    .access_read_data  (access_read_data)
  );

  ivh_mgmt_bridge_mutant u_mutant (
    .scan_en           (scan_en),
    .mgmt_clk          (mgmt_clk),
    .mgmt_reset_n      (mgmt_reset_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (mutant_ack),
    .reg_rdata         (mutant_rdata),
    .clk               (clk),
    .reset_n           (reset_n),
    .access_valid      (mutant_valid),
    .access_write      (mutant_write),
    .access_address    (mutant_address),
    .access_write_data (mutant_data),
    .access_read_data  (access_read_data)
  );

  // ---------------------------------------------------------------- outputs
  // The register bank reads the access fields only with access_valid
  always @* begin
    assert (design_ack == mutant_ack);
    assert (design_rdata == mutant_rdata);
    assert (design_valid == mutant_valid);
    if (design_valid) begin
      assert (design_write == mutant_write);
      assert (design_address == mutant_address);
      assert (design_data == mutant_data);
    end
  end

endmodule
