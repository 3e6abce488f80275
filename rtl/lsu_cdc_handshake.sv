// Bundled-data clock crossing

module lsu_cdc_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic             source_launch,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_idle,

  input  logic             destination_clk,
  input  logic             destination_reset_n,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             acknowledge;
  logic             request_synced;
  logic             acknowledge_synced;
  logic             launch_accepted;
  logic             arrival;
  logic             source_gated_clk;
  logic             destination_gated_clk;
  logic [WIDTH-1:0] held_data;

  // Source half: hold the word from launch until the acknowledge has fallen again, and load none in reset
  // The two halves enter and leave a reset at different edges, so the destination can still capture while the
  // source is already in reset.
  assign source_idle = !request && !acknowledge_synced;
  assign launch_accepted = source_launch && source_idle && source_reset_n;

  always_ff @(posedge source_clk) begin
    if (!source_reset_n) begin
      request <= 1'b0;
    end else if (launch_accepted) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  lsu_clock_gate u_source_gate (
    .clk       (source_clk),
    .enable    (launch_accepted),
    .scan_en   (scan_en),
    .gated_clk (source_gated_clk)
  );

  always_ff @(posedge source_gated_clk) begin
    held_data <= source_data;
  end

  lsu_sync u_acknowledge_sync (
    .clk      (source_clk),
    .reset_n  (source_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // Destination half: capture once per rising request
  lsu_sync u_request_sync (
    .clk      (destination_clk),
    .reset_n  (destination_reset_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign arrival = request_synced && !acknowledge;

  always_ff @(posedge destination_clk) begin
    if (!destination_reset_n) begin
      acknowledge <= 1'b0;
      destination_valid <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      destination_valid <= arrival;
    end
  end

  // Clear the captured word in reset so that it reads as the reset values
  lsu_clock_gate u_destination_gate (
    .clk       (destination_clk),
    .enable    (arrival || !destination_reset_n),
    .scan_en   (scan_en),
    .gated_clk (destination_gated_clk)
  );

  always_ff @(posedge destination_gated_clk) begin
    if (!destination_reset_n) begin
      destination_data <= '0;
    end else begin
      destination_data <= held_data;
    end
  end

endmodule
