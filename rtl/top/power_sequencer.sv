// Power sequencer of the switched tile group, holding the top's own registers.
module power_sequencer (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,           // asynchronous
  input  logic        scan_mode,

  // SWITCHED SUPPLY
  input  logic        pwr_sw_good,          // asynchronous
  output logic        pwr_sw_req,

  // GROUP CONTROLS (a copy for each clamp region)
  output logic        clamp_west,           // port links of tiles 4 and 5
  output logic        clamp_east,           // port links of tiles 6 and 7
  output logic        clamp_channel,        // decisions, ring and scan
  output logic        fence_west,
  output logic        fence_east,
  output logic        fence_channel,        // congestion into the collect register
  output logic        clock_enable,
  output logic        group_release,

  // RING BYPASS
  output logic        bypass_request,
  output logic        bypass_force,
  input  logic        bypass_state,         // asynchronous

  // REGISTER ACCESS
  input  logic        access_request,       // asynchronous
  input  logic        access_write,         // held while access_request is 1
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,
  output logic        access_error
);

  typedef enum logic [3:0] {
    OFF      = 4'd0,
    POWER_UP = 4'd1,
    SETTLE   = 4'd2,
    CLOCK    = 4'd3,
    UNCLAMP  = 4'd4,
    RELEASE  = 4'd5,
    JOIN     = 4'd6,
    ON       = 4'd7,
    FENCE    = 4'd8,
    BYPASS   = 4'd9,
    ISOLATE  = 4'd10,
    STOP     = 4'd11
  } state_t;

  localparam logic [7:0] ADDR_PWR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_PWR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_SETTLE = 8'h02;
  localparam logic [7:0] ADDR_DRAIN = 8'h03;

  localparam logic [15:0] SETTLE_RESET = 16'd1024;
  localparam logic [15:0] DRAIN_RESET = 16'd64;
  localparam logic [15:0] DRAIN_MIN = 16'd8;
  localparam logic [15:0] OFF_CYCLES = 16'd16;
  // CLOCK is long enough for three gated ring edges in reset when the ring
  // enable synchronizer resolves late, with core edges to spare before the
  // tiles' core side leaves reset and reads their ring nodes' request.
  localparam logic [15:0] CLOCK_CYCLES = 16'd32;
  localparam logic [15:0] RELEASE_CYCLES = 16'd16;
  localparam logic [15:0] ISOLATE_CYCLES = 16'd4;
  localparam logic [15:0] STOP_CYCLES = 16'd4;

  // JOINT RESET
  // The registers here are reset only while both domain resets are low, so a
  // reset of one domain alone leaves the group powered as it was.
  logic ring_rst_n_sync;
  logic joint_rst_n;

  cdc_sync u_ring_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_n_sync)
  );

  assign joint_rst_n = core_rst_n | ring_rst_n_sync;

  // SYNCHRONIZERS
  logic power_good;
  logic bypass_active;
  logic access_pending;

  cdc_sync u_power_good_sync (
    .clk      (clk),
    .rst_n    (joint_rst_n),
    .async_in (pwr_sw_good),
    .sync_out (power_good)
  );

  cdc_sync #(
    .RESET_VALUE (1'b1)
  ) u_bypass_sync (
    .clk      (clk),
    .rst_n    (joint_rst_n),
    .async_in (bypass_state),
    .sync_out (bypass_active)
  );

  cdc_sync u_access_sync (
    .clk      (clk),
    .rst_n    (joint_rst_n),
    .async_in (access_request),
    .sync_out (access_pending)
  );

  // REGISTERS
  state_t      state_q;
  state_t      state_next;
  logic [15:0] count_q;
  logic [15:0] state_length;
  logic        timer_done;
  logic        timer_restart;
  logic        power_lost;
  logic        group_on_q;
  logic        lost_q;
  logic [15:0] settle_q;
  logic [15:0] drain_q;
  logic        access_start;
  logic        address_known;
  logic [31:0] read_data;
  logic        write_ctrl;
  logic        write_status;
  logic        write_settle;
  logic        write_drain;
  logic        access_ack_q;
  logic [31:0] access_rdata_q;
  logic        access_error_q;
  logic        pwr_sw_req_q;
  logic        clamp_q;
  logic        clamp_q_west;
  logic        clamp_q_east;
  logic        clamp_q_channel;
  logic        fence_q_west;
  logic        fence_q_east;
  logic        fence_q_channel;
  logic        clamp_next;
  logic        fence_next;
  logic        clock_enable_q;
  logic        release_q;
  logic        bypass_request_q;

  // REGISTER ACCESS DECODE
  assign access_start = access_pending & ~access_ack_q;
  assign address_known = access_addr[7:2] == 6'd0;
  assign write_ctrl = access_start & access_write & (access_addr == ADDR_PWR_CTRL);
  assign write_status = access_start & access_write & (access_addr == ADDR_PWR_STATUS);
  assign write_settle = access_start & access_write & (access_addr == ADDR_SETTLE);
  assign write_drain = access_start & access_write & (access_addr == ADDR_DRAIN);

  always_comb begin
    case (access_addr)
      ADDR_PWR_CTRL:   read_data = {31'd0, group_on_q};
      ADDR_PWR_STATUS: read_data = {24'd0, clamp_q, bypass_active, lost_q, power_good, state_q};
      ADDR_SETTLE:     read_data = {16'd0, settle_q};
      ADDR_DRAIN:      read_data = {16'd0, drain_q};
      default:         read_data = 32'd0;
    endcase
  end

  // Power good lost with the supply requested: the loss takes priority over
  // every other step and over a software write of group_on in the same cycle.
  assign power_lost = (state_q inside {SETTLE, CLOCK, UNCLAMP, RELEASE, JOIN, ON, FENCE, BYPASS}) & ~power_good;

  always_ff @(posedge clk) begin
    if (!joint_rst_n) begin
      group_on_q <= 1'b0;
      lost_q <= 1'b0;
      settle_q <= SETTLE_RESET;
      drain_q <= DRAIN_RESET;
    end else begin
      if (power_lost) begin
        group_on_q <= 1'b0;
      end else if (write_ctrl) begin
        group_on_q <= access_wdata[0];
      end
      if (power_lost) begin
        lost_q <= 1'b1;
      end else if (write_status & access_wdata[5]) begin
        lost_q <= 1'b0;
      end
      if (write_settle) begin
        settle_q <= access_wdata[15:0];
      end
      if (write_drain) begin
        drain_q <= access_wdata[15:0];
      end
    end
  end

  // ACCESS RESPONSE
  always_ff @(posedge clk) begin
    if (!joint_rst_n) begin
      access_ack_q <= 1'b0;
      access_rdata_q <= 32'd0;
      access_error_q <= 1'b0;
    end else if (access_start) begin
      access_ack_q <= 1'b1;
      access_error_q <= ~address_known;
      if (!address_known) begin
        access_rdata_q <= 32'd0;
      end else if (access_write) begin
        access_rdata_q <= access_wdata;
      end else begin
        access_rdata_q <= read_data;
      end
    end else if (!access_pending) begin
      access_ack_q <= 1'b0;
    end
  end

  assign access_ack = access_ack_q;
  assign access_rdata = access_rdata_q;
  assign access_error = access_error_q;

  // STATE TIMER
  always_comb begin
    case (state_q)
      SETTLE:  state_length = settle_q;
      FENCE:   state_length = (drain_q < DRAIN_MIN) ? DRAIN_MIN : drain_q;
      ISOLATE: state_length = ISOLATE_CYCLES;
      STOP:    state_length = STOP_CYCLES;
      RELEASE: state_length = RELEASE_CYCLES;
      OFF:     state_length = OFF_CYCLES;
      default: state_length = CLOCK_CYCLES;
    endcase
  end

  // The count holds at 1 outside the timed states and restarts when a timed
  // state ends, so neither an adder nor the next state sits before it. A
  // SETTLE value of 0 ends the state after one cycle, like 1. OFF is timed
  // too, but stays until group_on, so its count stops at its length.
  assign timer_done = count_q >= state_length;
  assign timer_restart = (timer_done & (state_q != OFF)) | power_lost | (state_q inside {POWER_UP, UNCLAMP, JOIN, ON, BYPASS});

  always_ff @(posedge clk) begin
    if (!joint_rst_n) begin
      count_q <= 16'd1;
    end else if (timer_restart) begin
      count_q <= 16'd1;
    end else if (!timer_done) begin
      count_q <= count_q + 16'd1;
    end
  end

  // STATE MACHINE
  always_comb begin
    state_next = state_q;
    case (state_q)
      // The request stays low for OFF_CYCLES and until power good is seen low, so
      // the regulator sees it fall and POWER_UP never takes a power good from
      // before the fall.
      OFF: begin
        if (group_on_q & timer_done & ~power_good) begin
          state_next = POWER_UP;
        end
      end
      POWER_UP: begin
        if (!group_on_q) begin
          state_next = OFF;
        end else if (power_good) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (timer_done) begin
          state_next = CLOCK;
        end
      end
      CLOCK: begin
        if (timer_done) begin
          state_next = UNCLAMP;
        end
      end
      UNCLAMP: begin
        state_next = RELEASE;
      end
      RELEASE: begin
        if (timer_done) begin
          state_next = JOIN;
        end
      end
      JOIN: begin
        if (!bypass_active) begin
          state_next = ON;
        end
      end
      ON: begin
        if (!group_on_q) begin
          state_next = FENCE;
        end
      end
      FENCE: begin
        if (timer_done) begin
          state_next = BYPASS;
        end
      end
      BYPASS: begin
        if (bypass_active) begin
          state_next = ISOLATE;
        end
      end
      ISOLATE: begin
        if (timer_done) begin
          state_next = STOP;
        end
      end
      default: begin
        if (timer_done) begin
          state_next = OFF;
        end
      end
    endcase
    if (power_lost) begin
      state_next = ISOLATE;
    end
  end

  // OUTPUT REGISTERS
  // Each control is registered from the next state, so clamp and fence are
  // plain flop outputs and change at the same edge as the state. Every clamp
  // region has its own copy of both, loaded with the same value, because one
  // flop cannot drive the clamp gates across the die in a cycle.
  assign clamp_next = state_next inside {OFF, POWER_UP, SETTLE, CLOCK, ISOLATE, STOP};
  assign fence_next = !(state_next inside {JOIN, ON});

  always_ff @(posedge clk) begin
    if (!joint_rst_n) begin
      state_q <= OFF;
      pwr_sw_req_q <= 1'b0;
      clamp_q <= 1'b1;
      clamp_q_west <= 1'b1;
      clamp_q_east <= 1'b1;
      clamp_q_channel <= 1'b1;
      fence_q_west <= 1'b1;
      fence_q_east <= 1'b1;
      fence_q_channel <= 1'b1;
      clock_enable_q <= 1'b0;
      release_q <= 1'b0;
      bypass_request_q <= 1'b1;
    end else begin
      state_q <= state_next;
      pwr_sw_req_q <= state_next != OFF;
      clamp_q <= clamp_next;
      clamp_q_west <= clamp_next;
      clamp_q_east <= clamp_next;
      clamp_q_channel <= clamp_next;
      fence_q_west <= fence_next;
      fence_q_east <= fence_next;
      fence_q_channel <= fence_next;
      clock_enable_q <= state_next inside {CLOCK, UNCLAMP, RELEASE, JOIN, ON, FENCE, BYPASS, ISOLATE};
      release_q <= state_next inside {RELEASE, JOIN, ON, FENCE, BYPASS};
      bypass_request_q <= !(state_next inside {JOIN, ON, FENCE});
    end
  end

  // SCAN MODE OVERRIDE
  assign pwr_sw_req = pwr_sw_req_q | scan_mode;
  assign clamp_west = clamp_q_west & ~scan_mode;
  assign clamp_east = clamp_q_east & ~scan_mode;
  assign clamp_channel = clamp_q_channel & ~scan_mode;
  assign fence_west = fence_q_west & ~scan_mode;
  assign fence_east = fence_q_east & ~scan_mode;
  assign fence_channel = fence_q_channel & ~scan_mode;
  assign clock_enable = clock_enable_q | scan_mode;
  assign group_release = release_q | scan_mode;

  // The ring master is forced into bypass whenever the clamps are on.
  assign bypass_request = bypass_request_q;
  assign bypass_force = clamp_q;

endmodule
