// APB registers and their clock crossings

module lsu_apb (
  input  logic        scan_en,

  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        core_reset_in_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        apb_reset_in_core_n,
  output logic        sensor_enable,
  output logic [7:0]  sensor_threshold,
  input  logic [7:0]  droop_code,
  input  logic [9:0]  temperature,
  input  logic        alarm,
  output logic [1:0]  tag_inject_request,
  input  logic [1:0]  tag_inject_done,
  input  logic        tag_parity_error,
  input  logic        refill_error,
  input  logic        tag_clear_done
);

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_SENSOR_CTRL   = 12'h004;
  localparam logic [11:0] ADDRESS_SENSOR_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ALARM_CLEAR   = 12'h00C;
  localparam logic [11:0] ADDRESS_TAG_INJECT    = 12'h010;
  localparam logic [11:0] ADDRESS_ERROR_COUNT   = 12'h014;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h018;
  localparam logic [31:0] ID_VALUE              = 32'h4C53_5501;

  // Handshake resets: each half of the configuration handshake also follows the other domain's reset
  // The status handshake and its event collectors follow presetn alone, so that events collected or in flight when
  // rst_n falls still reach the registers.
  logic apb_handshake_reset_n;
  logic core_handshake_reset_n;

  assign apb_handshake_reset_n = apb_reset_n && core_reset_in_apb_n;
  assign core_handshake_reset_n = core_reset_n && apb_reset_in_core_n;

  // APB decode
  logic        access_phase;
  logic        mapped;
  logic        read_only;
  logic        slave_error;
  logic        write_accepted;
  logic [31:0] read_value;

  assign access_phase = apb_psel && apb_penable && apb_pready;

  assign mapped = apb_paddr == ADDRESS_ID
               || apb_paddr == ADDRESS_SENSOR_CTRL
               || apb_paddr == ADDRESS_SENSOR_STATUS
               || apb_paddr == ADDRESS_ALARM_CLEAR
               || apb_paddr == ADDRESS_TAG_INJECT
               || apb_paddr == ADDRESS_ERROR_COUNT
               || apb_paddr == ADDRESS_STATUS;
  assign read_only = apb_paddr == ADDRESS_ID
                  || apb_paddr == ADDRESS_SENSOR_STATUS
                  || apb_paddr == ADDRESS_STATUS;
  assign slave_error = !mapped || (apb_pwrite && read_only);
  assign write_accepted = access_phase && apb_pwrite && !slave_error;

  logic control_write;
  logic alarm_clear_write;
  logic tag_inject_write;
  logic error_count_write;

  assign control_write = write_accepted && apb_paddr == ADDRESS_SENSOR_CTRL;
  assign alarm_clear_write = write_accepted && apb_paddr == ADDRESS_ALARM_CLEAR && apb_pwdata[0];
  assign tag_inject_write = write_accepted && apb_paddr == ADDRESS_TAG_INJECT;
  assign error_count_write = write_accepted && apb_paddr == ADDRESS_ERROR_COUNT;

  // Raise ready one cycle after the response is registered
  // An access whose setup cycle fell in reset gets one wait state, so that it never completes with reset data.
  logic response_capture;

  assign response_capture = apb_psel && !apb_pready;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= apb_psel && !(apb_penable && apb_pready);
    end
  end

  // SENSOR_CTRL
  logic       control_enable;
  logic [7:0] control_threshold;
  logic       control_gated_clk;

  lsu_clock_gate u_control_gate (
    .clk       (pclk),
    .enable    (control_write || !apb_reset_n),
    .scan_en   (scan_en),
    .gated_clk (control_gated_clk)
  );

  always_ff @(posedge control_gated_clk) begin
    if (!apb_reset_n) begin
      control_enable <= 1'b0;
      control_threshold <= '0;
    end else begin
      control_enable <= apb_pwdata[0];
      control_threshold <= apb_pwdata[15:8];
    end
  end

  // TAG_INJECT: a bit is armed while its arm toggle differs from the core's use toggle
  logic [1:0] arm_toggle;
  logic [1:0] use_toggle;
  logic [1:0] inject_armed;

  assign inject_armed = arm_toggle ^ use_toggle;

  always_ff @(posedge pclk) begin
    if (!apb_handshake_reset_n) begin
      arm_toggle <= '0;
    end else if (tag_inject_write) begin
      arm_toggle <= arm_toggle ^ (apb_pwdata[1:0] & ~inject_armed);
    end
  end

  // Send the whole configuration after every reset and every change
  logic config_dirty;
  logic config_idle;

  always_ff @(posedge pclk) begin
    if (!apb_handshake_reset_n) begin
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= control_write || tag_inject_write || (config_dirty && !config_idle);
    end
  end

  logic        config_valid;
  logic [10:0] config_data;

  lsu_cdc_handshake #(
    .WIDTH (11)
  ) u_config_channel (
    .scan_en             (scan_en),
    .source_clk          (pclk),
    .source_reset_n      (apb_handshake_reset_n),
    .source_launch       (config_dirty),
    .source_data         ({arm_toggle, control_threshold, control_enable}),
    .source_idle         (config_idle),
    .destination_clk     (clk),
    .destination_reset_n (core_handshake_reset_n),
    .destination_valid   (config_valid),
    .destination_data    (config_data)
  );

  // Core-domain copy of the configuration
  logic       config_loaded;
  logic       config_enable;
  logic [1:0] config_arm_toggle;
  logic [1:0] inject_use_toggle;

  assign config_enable = config_data[0];
  assign sensor_threshold = config_data[8:1];
  assign config_arm_toggle = config_data[10:9];

  always_ff @(posedge clk) begin
    if (!core_handshake_reset_n) begin
      config_loaded <= 1'b0;
      inject_use_toggle <= '0;
    end else begin
      config_loaded <= config_loaded || config_valid;
      inject_use_toggle <= inject_use_toggle ^ tag_inject_done;
    end
  end

  assign sensor_enable = config_enable && config_loaded;
  assign tag_inject_request = config_arm_toggle ^ inject_use_toggle;

  // Collect core events between status transfers
  logic       status_idle;
  logic       alarm_seen;
  logic [7:0] parity_events;
  logic [7:0] refill_events;
  logic       alarm_seen_next;
  logic [8:0] parity_events_sum;
  logic [8:0] refill_events_sum;
  logic [7:0] parity_events_next;
  logic [7:0] refill_events_next;

  assign alarm_seen_next = alarm_seen || alarm;
  assign parity_events_sum = {1'b0, parity_events} + {8'd0, tag_parity_error};
  assign refill_events_sum = {1'b0, refill_events} + {8'd0, refill_error};
  assign parity_events_next = parity_events_sum[8] ? 8'hFF : parity_events_sum[7:0];
  assign refill_events_next = refill_events_sum[8] ? 8'hFF : refill_events_sum[7:0];

  always_ff @(posedge clk) begin
    if (!apb_reset_in_core_n || status_idle) begin
      alarm_seen <= 1'b0;
      parity_events <= '0;
      refill_events <= '0;
    end else begin
      alarm_seen <= alarm_seen_next;
      parity_events <= parity_events_next;
      refill_events <= refill_events_next;
    end
  end

  // Status transfers run back to back
  logic        status_valid;
  logic [38:0] status_data;

  lsu_cdc_handshake #(
    .WIDTH (39)
  ) u_status_channel (
    .scan_en             (scan_en),
    .source_clk          (clk),
    .source_reset_n      (apb_reset_in_core_n),
    .source_launch       (1'b1),
    .source_data         ({config_loaded, tag_clear_done, inject_use_toggle, refill_events_next,
                           parity_events_next, alarm_seen_next, temperature, droop_code}),
    .source_idle         (status_idle),
    .destination_clk     (pclk),
    .destination_reset_n (apb_reset_n),
    .destination_valid   (status_valid),
    .destination_data    (status_data)
  );

  // The snapshot, the STATUS bits and the use toggles read 0 from rst_n until the next transfer
  // A word captured before the pclk copy of rst_n falls was launched before the clk domain's reset took effect, and
  // a word captured after it rises was launched after, because a transfer lands within three pclk edges of its launch.
  logic       status_current;
  logic [7:0] snapshot_droop_code;
  logic [9:0] snapshot_temperature;
  logic       arrived_alarm;
  logic [7:0] arrived_parity_errors;
  logic [7:0] arrived_refill_errors;
  logic       status_tag_clear_done;
  logic       status_config_loaded;

  always_ff @(posedge pclk) begin
    if (!apb_handshake_reset_n) begin
      status_current <= 1'b0;
    end else begin
      status_current <= status_current || status_valid;
    end
  end

  assign snapshot_droop_code = status_current ? status_data[7:0] : 8'd0;
  assign snapshot_temperature = status_current ? status_data[17:8] : 10'd0;
  assign arrived_alarm = status_data[18];
  assign arrived_parity_errors = status_data[26:19];
  assign arrived_refill_errors = status_data[34:27];
  assign use_toggle = status_current ? status_data[36:35] : 2'b00;
  assign status_tag_clear_done = status_current && status_data[37];
  assign status_config_loaded = status_current && status_data[38];

  // Sticky alarm: an arriving alarm wins over a clear in the same cycle
  logic sticky_alarm;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      sticky_alarm <= 1'b0;
    end else begin
      sticky_alarm <= (sticky_alarm && !alarm_clear_write) || (status_valid && arrived_alarm);
    end
  end

  // ERROR_COUNT: a write clears both fields before the arriving counts are added
  logic [7:0] parity_error_count;
  logic [7:0] refill_error_count;
  logic [7:0] parity_error_base;
  logic [7:0] refill_error_base;
  logic [7:0] parity_error_addend;
  logic [7:0] refill_error_addend;
  logic [8:0] parity_error_sum;
  logic [8:0] refill_error_sum;
  logic       count_gated_clk;

  assign parity_error_base = error_count_write ? 8'd0 : parity_error_count;
  assign refill_error_base = error_count_write ? 8'd0 : refill_error_count;
  assign parity_error_addend = status_valid ? arrived_parity_errors : 8'd0;
  assign refill_error_addend = status_valid ? arrived_refill_errors : 8'd0;
  assign parity_error_sum = {1'b0, parity_error_base} + {1'b0, parity_error_addend};
  assign refill_error_sum = {1'b0, refill_error_base} + {1'b0, refill_error_addend};

  lsu_clock_gate u_count_gate (
    .clk       (pclk),
    .enable    (error_count_write || status_valid || !apb_reset_n),
    .scan_en   (scan_en),
    .gated_clk (count_gated_clk)
  );

  always_ff @(posedge count_gated_clk) begin
    if (!apb_reset_n) begin
      parity_error_count <= '0;
      refill_error_count <= '0;
    end else begin
      parity_error_count <= parity_error_sum[8] ? 8'hFF : parity_error_sum[7:0];
      refill_error_count <= refill_error_sum[8] ? 8'hFF : refill_error_sum[7:0];
    end
  end

  // Read multiplexer
  always_comb begin
    case (apb_paddr)
      ADDRESS_ID:            read_value = ID_VALUE;
      ADDRESS_SENSOR_CTRL:   read_value = {16'd0, control_threshold, 7'd0, control_enable};
      ADDRESS_SENSOR_STATUS: read_value = {sticky_alarm, 5'd0, snapshot_temperature, 8'd0, snapshot_droop_code};
      ADDRESS_TAG_INJECT:    read_value = {30'd0, inject_armed};
      ADDRESS_ERROR_COUNT:   read_value = {16'd0, refill_error_count, parity_error_count};
      ADDRESS_STATUS:        read_value = {30'd0, status_config_loaded, status_tag_clear_done};
      default:               read_value = '0;
    endcase
  end

  // Register read data and error while selected and not yet ready
  logic response_gated_clk;

  lsu_clock_gate u_response_gate (
    .clk       (pclk),
    .enable    (response_capture || !apb_reset_n),
    .scan_en   (scan_en),
    .gated_clk (response_gated_clk)
  );

  always_ff @(posedge response_gated_clk) begin
    if (!apb_reset_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= slave_error;
    end
  end

endmodule
