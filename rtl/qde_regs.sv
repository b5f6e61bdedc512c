// Fabric register block

module qde_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Register access from the slave
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:2] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // Domain state from the other clocks
  input  logic        core_ready,
  input  logic        link_ready,

  // Error toggles from the other clocks
  input  logic [5:0]  core_error_toggle,
  input  logic [5:0]  core_drop_queue,
  input  logic [1:0]  link_error_toggle,

  // Core request handshake, source side
  output logic        request_clear,
  output logic        request_issue,
  output logic [42:0] request_data,
  input  logic        request_idle,
  input  logic [31:0] request_response
);

  // Word addresses (byte offset / 4)
  localparam logic [11:2] ADDRESS_ID = 10'h000;
  localparam logic [11:2] ADDRESS_CTRL = 10'h001;
  localparam logic [11:2] ADDRESS_STATUS = 10'h002;
  localparam logic [11:2] ADDRESS_ERROR = 10'h003;
  localparam logic [11:2] ADDRESS_DROP_QUEUE = 10'h004;
  localparam logic [11:2] ADDRESS_INT_ADDR_LO = 10'h005;
  localparam logic [11:2] ADDRESS_INT_ADDR_HI = 10'h006;
  localparam logic [11:2] ADDRESS_DOORBELL = 10'h007;

  localparam logic [31:0] IDENTIFIER = 32'h51DE0001;

  // Bit of RX_DROPPED in ERROR
  localparam int ERROR_RX_DROPPED = 5;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ISSUE,
    STATE_WAIT
  } state_t;

  state_t      state;
  logic        core_ready_sync;
  logic        link_ready_sync;
  logic [7:0]  toggle_sync;
  logic [7:0]  toggle_delayed;
  logic [7:0]  toggle_seen;
  logic [7:0]  error_event;
  logic [7:0]  error_bits;
  logic [7:0]  error_clear;
  logic [5:0]  drop_queue;
  logic        core_register;
  logic        local_access;
  logic [31:0] local_rdata;

  // Synchronize domain state
  qde_sync #(
    .WIDTH (2)
  ) u_ready_sync (
    .clk      (clk),
    .async_in ({link_ready, core_ready}),
    .sync_out ({link_ready_sync, core_ready_sync})
  );

  // Synchronize error toggles in ERROR bit order
  qde_sync #(
    .WIDTH (8)
  ) u_toggle_sync (
    .clk      (clk),
    .async_in ({core_error_toggle[5:3], link_error_toggle, core_error_toggle[2:0]}),
    .sync_out (toggle_sync)
  );

  // Detect toggle changes
  // The toggles take one flop more than the ready flags. A toggle that a core or link
  // reset clears is then seen only while its ready flag already reads 0, and sets no bit.
  // This needs the reset pin held low for at least 16 ns, because the link ready flag is
  // low only for the pulse and two or three link cycles.
  always_ff @(posedge clk) begin
    toggle_delayed <= toggle_sync;
    toggle_seen <= toggle_delayed;
  end

  assign error_event[2:0] = (toggle_delayed[2:0] ^ toggle_seen[2:0]) & {3{core_ready_sync}};
  assign error_event[4:3] = (toggle_delayed[4:3] ^ toggle_seen[4:3]) & {2{link_ready_sync}};
  assign error_event[7:5] = (toggle_delayed[7:5] ^ toggle_seen[7:5]) & {3{core_ready_sync}};

  // Decode the access
  assign core_register = (access_address == ADDRESS_CTRL)
                      || (access_address == ADDRESS_INT_ADDR_LO)
                      || (access_address == ADDRESS_INT_ADDR_HI)
                      || (access_address == ADDRESS_DOORBELL)
                      || (access_address[11:10] == 2'b01);
  assign local_access = (state == STATE_IDLE) && access_valid && !core_register;

  always_comb begin
    case (access_address)
      ADDRESS_ID: local_rdata = IDENTIFIER;
      ADDRESS_STATUS: local_rdata = {30'd0, link_ready_sync, core_ready_sync};
      ADDRESS_ERROR: local_rdata = {24'd0, error_bits};
      ADDRESS_DROP_QUEUE: local_rdata = {26'd0, drop_queue};
      default: local_rdata = 32'd0;
    endcase
  end

  // Keep sticky error bits
  // A write of 1 clears a bit, and an event in the same cycle sets it again.
  assign error_clear = (local_access && access_write && access_address == ADDRESS_ERROR) ? access_wdata[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= 8'd0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_event;
    end
  end

  // Take the queue with its drop event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_queue <= 6'd0;
    end else if (error_event[ERROR_RX_DROPPED]) begin
      drop_queue <= core_drop_queue;
    end
  end

  // Send core accesses across
  // A request waits in STATE_ISSUE for the answer of one sent before a fabric reset.
  assign request_clear = !core_ready_sync;
  assign request_data = {access_write, access_address, access_wdata};

  always_comb begin
    request_issue = 1'b0;
    if (core_ready_sync && request_idle) begin
      if (state == STATE_ISSUE) begin
        request_issue = 1'b1;
      end else if (state == STATE_IDLE && access_valid && core_register) begin
        request_issue = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (access_valid && core_register && core_ready_sync) begin
            state <= request_issue ? STATE_WAIT : STATE_ISSUE;
          end
        end
        STATE_ISSUE: begin
          if (!core_ready_sync) begin
            state <= STATE_IDLE;
          end else if (request_issue) begin
            state <= STATE_WAIT;
          end
        end
        default: begin
          if (!core_ready_sync || request_idle) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Answer the slave
  // A core access gets ERROR when the core is not ready, or stops being ready while
  // the access waits.
  always_comb begin
    access_done = 1'b0;
    access_error = 1'b0;
    access_rdata = 32'd0;
    case (state)
      STATE_IDLE: begin
        if (access_valid && !core_register) begin
          access_done = 1'b1;
          access_rdata = local_rdata;
        end else if (access_valid && !core_ready_sync) begin
          access_done = 1'b1;
          access_error = 1'b1;
        end
      end
      STATE_ISSUE: begin
        if (!core_ready_sync) begin
          access_done = 1'b1;
          access_error = 1'b1;
        end
      end
      default: begin
        if (!core_ready_sync) begin
          access_done = 1'b1;
          access_error = 1'b1;
        end else if (request_idle) begin
          access_done = 1'b1;
          access_rdata = request_response;
        end
      end
    endcase
  end

endmodule
