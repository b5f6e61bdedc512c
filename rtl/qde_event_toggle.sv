// Event toggles towards the fabric

module qde_event_toggle #(
  parameter int EVENTS = 1,
  parameter int DATA_WIDTH = 1,
  parameter int DATA_EVENT = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [EVENTS-1:0]     event_pulse,
  input  logic [DATA_WIDTH-1:0] event_data,
  output logic                  ready,
  output logic [EVENTS-1:0]     event_toggle,
  output logic [DATA_WIDTH-1:0] event_data_held
);

  // Toggles change at most once in 32 cycles, except when a reset clears them. The
  // fabric clock (4 ns) then sees every level, and event_data_held stays put until the
  // fabric has sampled it (at most five fabric cycles after the toggle changes).
  localparam logic [4:0] HOLD_LAST = 5'd31;

  logic [EVENTS-1:0]     pending;
  logic [DATA_WIDTH-1:0] data_pending;
  logic [4:0]            hold_count;
  logic                  release_toggles;

  assign release_toggles = (hold_count == 5'd0) && (pending != '0);

  // Report the domain out of reset
  // This flop leaves reset on the same edge as the toggles, so the fabric sees it
  // fall no later than a toggle that the reset cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // Collect events between toggle changes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (release_toggles) begin
      pending <= event_pulse;
    end else begin
      pending <= pending | event_pulse;
    end
  end

  // Space toggle changes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 5'd0;
    end else if (release_toggles) begin
      hold_count <= HOLD_LAST;
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  // Flip the toggles of collected events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_toggle <= '0;
    end else if (release_toggles) begin
      event_toggle <= event_toggle ^ pending;
    end
  end

  // Keep the data of the latest event
  always_ff @(posedge clk) begin
    if (event_pulse[DATA_EVENT]) begin
      data_pending <= event_data;
    end
  end

  // Hold the data with its toggle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_data_held <= '0;
    end else if (release_toggles && pending[DATA_EVENT]) begin
      event_data_held <= data_pending;
    end
  end

endmodule
