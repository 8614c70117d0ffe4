// AHB-Lite control and status

module ws_control #(
  parameter int WARPS = 32
) (
  // fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // control and table reads, scheduler 0
  output logic        sched0_enable,
  output logic        sched0_tbl_req,
  input  logic        sched0_tbl_ack,
  input  logic [31:0] sched0_tbl_data,

  // control and table reads, scheduler 1
  output logic        sched1_enable,
  output logic        sched1_tbl_req,
  input  logic        sched1_tbl_ack,
  input  logic [31:0] sched1_tbl_data,

  // table read address, both schedulers
  output logic [2:0]  tbl_table,
  output logic [4:0]  tbl_warp,
  output logic [2:0]  tbl_entry,
  output logic        tbl_word,

  // events, scheduler 0
  input  logic        sched0_count_issue,
  input  logic        sched0_count_return,
  input  logic        sched0_count_diverge,
  input  logic        sched0_count_merge,
  input  logic        sched0_count_serial,
  input  logic        sched0_error_valid,
  input  logic [3:0]  sched0_error_cause,
  input  logic [4:0]  sched0_error_warp,
  input  logic [2:0]  sched0_error_split,

  // events, scheduler 1
  input  logic        sched1_count_issue,
  input  logic        sched1_count_return,
  input  logic        sched1_count_diverge,
  input  logic        sched1_count_merge,
  input  logic        sched1_count_serial,
  input  logic        sched1_error_valid,
  input  logic [3:0]  sched1_error_cause,
  input  logic [4:0]  sched1_error_warp,
  input  logic [2:0]  sched1_error_split,

  // launch errors of each scheduler
  input  logic        launch0_error_valid,
  input  logic [4:0]  launch0_error_warp,
  input  logic        launch1_error_valid,
  input  logic [4:0]  launch1_error_warp
);

  localparam logic [31:0] ID_VALUE = 32'h4C57_5331;
  localparam logic [31:0] STATUS_IN_RESET = 32'h8000_0000;
  localparam logic [3:0]  CAUSE_LAUNCH = 4'd4;
  localparam int          SETTLE_LAST = 7;

  // word index of the registers, haddr[7:2]
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_CTRL = 6'h02;
  localparam logic [5:0] REG_CONFIG = 6'h03;
  localparam logic [5:0] REG_ERRCAP0 = 6'h04;
  localparam logic [5:0] REG_ERRCAP1 = 6'h05;
  localparam logic [5:0] REG_COUNT0 = 6'h08;
  localparam logic [5:0] REG_COUNT1 = 6'h10;

  // fabric side

  typedef enum logic [1:0] {
    FABRIC_IDLE,
    FABRIC_CROSS,
    FABRIC_ERROR1,
    FABRIC_ERROR2
  } fabric_state_t;

  fabric_state_t fabric_state;
  logic          address_phase;
  logic          size_ok;
  logic          is_register;
  logic          is_table;
  logic [5:0]    register_index;
  logic          register_mapped;
  logic          table_mapped;
  logic          access_id;
  logic          access_status_read;
  logic          access_bad;
  logic          core_running;
  logic          core_in_reset;
  logic          ack_seen;
  logic          request;
  logic          payload_load;
  logic [1:0]    payload_age;
  logic [2:0]    settle;
  logic          settle_done;
  logic          crossing_free;
  logic [15:2]   phase_address;
  logic          phase_write;
  logic [15:2]   request_address;
  logic          request_write;
  logic [1:0]    request_wdata;

  // core-side response, held while the acknowledge is high
  logic          acknowledge;
  logic [31:0]   response_data;
  logic          response_error;

  // Synchronize the core's reset and acknowledge
  ws_sync u_core_reset_sync (
    .clk (fabric_clk),
    .d   (rst_n),
    .q   (core_running)
  );

  assign core_in_reset = !core_running;

  ws_sync u_ack_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  // Decode the address phase
  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;
  assign size_ok = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;
  assign is_register = ahb_haddr[15:8] == 8'h00;
  assign is_table = ahb_haddr[15:14] == 2'b01 || ahb_haddr[15:14] == 2'b10;
  assign register_index = ahb_haddr[7:2];

  always_comb begin
    case (register_index)
      REG_ID, REG_STATUS, REG_CTRL, REG_CONFIG, REG_ERRCAP0, REG_ERRCAP1: register_mapped = 1'b1;
      REG_COUNT0, REG_COUNT0 + 6'd1, REG_COUNT0 + 6'd2, REG_COUNT0 + 6'd3, REG_COUNT0 + 6'd4: register_mapped = 1'b1;
      REG_COUNT1, REG_COUNT1 + 6'd1, REG_COUNT1 + 6'd2, REG_COUNT1 + 6'd3, REG_COUNT1 + 6'd4: register_mapped = 1'b1;
      default: register_mapped = 1'b0;
    endcase
  end

  assign table_mapped = is_table && ahb_haddr[13:12] != 2'b11 && !ahb_hwrite;
  assign access_id = size_ok && is_register && register_index == REG_ID;
  assign access_status_read = size_ok && is_register && register_index == REG_STATUS && !ahb_hwrite;

  // ID is always answered here, STATUS during a core reset, everything else crosses
  assign access_bad = !size_ok || !((is_register && register_mapped) || table_mapped)
                      || (core_in_reset && !access_id && !access_status_read);

  // Wait a few cycles after a fabric reset so that an acknowledge still in flight is seen
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      settle <= '0;
    end else if (!settle_done) begin
      settle <= settle + 3'd1;
    end
  end

  assign settle_done = settle == 3'(SETTLE_LAST);
  assign crossing_free = !request && !ack_seen && settle_done;
  assign payload_load = fabric_state == FABRIC_CROSS && !core_in_reset && payload_age == 2'd0 && crossing_free;

  // Step the transfer
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_state <= FABRIC_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      request <= 1'b0;
      payload_age <= 2'd0;
    end else begin
      case (fabric_state)
        FABRIC_IDLE, FABRIC_ERROR2: begin
          ahb_hresp <= 1'b0;
          if (address_phase && access_bad) begin
            fabric_state <= FABRIC_ERROR1;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (address_phase && !access_id && !core_in_reset) begin
            fabric_state <= FABRIC_CROSS;
            ahb_hreadyout <= 1'b0;
          end else begin
            fabric_state <= FABRIC_IDLE;
          end
        end

        FABRIC_CROSS: begin
          // Raise the request two edges after the payload is loaded, so that a
          // fabric reset that fell before the load cancels it through the
          // synchronized reset. A master reset with the fabric drives junk hwdata.
          if (core_in_reset) begin
            fabric_state <= FABRIC_ERROR1;
            ahb_hresp <= 1'b1;
            request <= 1'b0;
            payload_age <= 2'd0;
          end else if (payload_load) begin
            payload_age <= 2'd1;
          end else if (payload_age == 2'd1) begin
            payload_age <= 2'd2;
          end else if (payload_age == 2'd2) begin
            request <= 1'b1;
            payload_age <= 2'd0;
          end else if (request && ack_seen) begin
            request <= 1'b0;
            if (response_error) begin
              fabric_state <= FABRIC_ERROR1;
              ahb_hresp <= 1'b1;
            end else begin
              fabric_state <= FABRIC_IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end
        end

        FABRIC_ERROR1: begin
          fabric_state <= FABRIC_ERROR2;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Hold the address phase of a crossing
  always_ff @(posedge fabric_clk) begin
    if (address_phase) begin
      phase_address <= ahb_haddr[15:2];
      phase_write <= ahb_hwrite;
    end
  end

  // Load the crossing payload only before its request rises, so that it is stable while the core can see it
  always_ff @(posedge fabric_clk) begin
    if (payload_load) begin
      request_address <= phase_address;
      request_write <= phase_write;
      request_wdata <= ahb_hwdata[1:0];
    end
  end

  // Drive the read data
  always_ff @(posedge fabric_clk) begin
    if (address_phase && access_id) begin
      ahb_hrdata <= ID_VALUE;
    end else if (address_phase && access_status_read && core_in_reset) begin
      ahb_hrdata <= STATUS_IN_RESET;
    end else if (fabric_state == FABRIC_CROSS && request && ack_seen) begin
      ahb_hrdata <= response_data;
    end
  end

  // core side

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_TABLE,
    CORE_TABLE_END,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        drop;
  logic        withdrawn;
  logic        serve;
  logic        request_table;
  logic        serve_table;
  logic        serve_register;
  logic        table_sched;
  logic        table_ack;
  logic [31:0] table_data;
  logic [5:0]  request_index;
  logic [1:0]  ctrl;
  logic        error0;
  logic        error1;
  logic [11:0] errcap0;
  logic [11:0] errcap1;
  logic        report0;
  logic        report1;
  logic [11:0] report0_value;
  logic [11:0] report1_value;
  logic        status_clear;
  logic [31:0] counter [10];
  logic [9:0]  count_pulse;
  logic [31:0] register_data;

  ws_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign request_index = request_address[7:2];
  assign serve = core_state == CORE_IDLE && request_seen;
  assign request_table = request_address[15:14] == 2'b01 || request_address[15:14] == 2'b10;
  assign serve_table = serve && !drop && request_table;
  assign serve_register = serve && !drop && !request_table;
  assign table_ack = table_sched ? sched1_tbl_ack : sched0_tbl_ack;
  assign table_data = table_sched ? sched1_tbl_data : sched0_tbl_data;

  // Step the core side of the crossing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      sched0_tbl_req <= 1'b0;
      sched1_tbl_req <= 1'b0;
      drop <= 1'b1;
      withdrawn <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          withdrawn <= 1'b0;
          if (!request_seen) begin
            drop <= 1'b0;
          end else if (serve_table) begin
            core_state <= CORE_TABLE;
            sched0_tbl_req <= request_address[15:14] == 2'b01;
            sched1_tbl_req <= request_address[15:14] == 2'b10;
          end else begin
            core_state <= CORE_ACK;
            acknowledge <= 1'b1;
          end
        end

        CORE_TABLE: begin
          if (!request_seen) begin
            withdrawn <= 1'b1;
          end
          if (table_ack) begin
            core_state <= CORE_TABLE_END;
            sched0_tbl_req <= 1'b0;
            sched1_tbl_req <= 1'b0;
          end
        end

        CORE_TABLE_END: begin
          if (!table_ack && (withdrawn || !request_seen)) begin
            core_state <= CORE_IDLE;
          end else if (!table_ack) begin
            core_state <= CORE_ACK;
            acknowledge <= 1'b1;
          end else if (!request_seen) begin
            withdrawn <= 1'b1;
          end
        end

        CORE_ACK: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold the table address while the read runs
  always_ff @(posedge clk) begin
    if (serve_table) begin
      table_sched <= request_address[15];
      tbl_table <= request_address[13:11];
      tbl_warp <= request_address[10:6];
      tbl_entry <= request_address[5:3];
      tbl_word <= request_address[2];
    end
  end

  // Select a register
  always_comb begin
    case (request_index)
      REG_STATUS: register_data = {30'd0, error1, error0};
      REG_CTRL: register_data = {30'd0, ctrl};
      REG_CONFIG: register_data = 32'(WARPS);
      REG_ERRCAP0: register_data = {20'd0, errcap0};
      REG_ERRCAP1: register_data = {20'd0, errcap1};
      REG_COUNT0: register_data = counter[0];
      REG_COUNT0 + 6'd1: register_data = counter[1];
      REG_COUNT0 + 6'd2: register_data = counter[2];
      REG_COUNT0 + 6'd3: register_data = counter[3];
      REG_COUNT0 + 6'd4: register_data = counter[4];
      REG_COUNT1: register_data = counter[5];
      REG_COUNT1 + 6'd1: register_data = counter[6];
      REG_COUNT1 + 6'd2: register_data = counter[7];
      REG_COUNT1 + 6'd3: register_data = counter[8];
      REG_COUNT1 + 6'd4: register_data = counter[9];
      default: register_data = '0;
    endcase
  end

  // Form the response, held without reset while the acknowledge is high
  always_ff @(posedge clk) begin
    if (serve) begin
      response_error <= drop;
    end
    if (serve_register) begin
      response_data <= register_data;
    end else if (core_state == CORE_TABLE && table_ack) begin
      response_data <= table_data;
    end
  end

  // Write CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 2'b11;
    end else if (serve_register && request_write && request_index == REG_CTRL) begin
      ctrl <= request_wdata[1:0];
    end
  end

  assign sched0_enable = ctrl[0];
  assign sched1_enable = ctrl[1];

  // Merge the error reports, the scheduler's ahead of the launch's
  assign report0 = sched0_error_valid || launch0_error_valid;
  assign report1 = sched1_error_valid || launch1_error_valid;
  assign report0_value = sched0_error_valid ? {sched0_error_split, sched0_error_warp, sched0_error_cause}
                                            : {3'd0, launch0_error_warp, CAUSE_LAUNCH};
  assign report1_value = sched1_error_valid ? {sched1_error_split, sched1_error_warp, sched1_error_cause}
                                            : {3'd0, launch1_error_warp, CAUSE_LAUNCH};

  assign status_clear = serve_register && request_write && request_index == REG_STATUS;

  // Keep ERR sticky and capture the first error after it was clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error0 <= 1'b0;
      error1 <= 1'b0;
      errcap0 <= '0;
      errcap1 <= '0;
    end else begin
      if (report0) begin
        error0 <= 1'b1;
      end else if (status_clear && request_wdata[0]) begin
        error0 <= 1'b0;
      end
      if (report1) begin
        error1 <= 1'b1;
      end else if (status_clear && request_wdata[1]) begin
        error1 <= 1'b0;
      end
      if (report0 && (!error0 || (status_clear && request_wdata[0]))) begin
        errcap0 <= report0_value;
      end
      if (report1 && (!error1 || (status_clear && request_wdata[1]))) begin
        errcap1 <= report1_value;
      end
    end
  end

  // Count events behind one clock gate each
  assign count_pulse = {sched1_count_serial, sched1_count_merge, sched1_count_diverge, sched1_count_return,
                        sched1_count_issue, sched0_count_serial, sched0_count_merge, sched0_count_diverge,
                        sched0_count_return, sched0_count_issue};

  for (genvar i = 0; i < 10; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    ws_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_pulse[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counter[i] = value;
  end

endmodule
