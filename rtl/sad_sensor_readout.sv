// ==========================================================================
// sad_sensor_readout.sv
// Thermal sensor readout, throttle and telemetry
// ==========================================================================

module sad_sensor_readout
  import sad_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   sns_phase,

  // Readout register writes
  input  logic                   write_vld,
  input  logic [CFG_ADDR_W-1:0]  write_addr,
  input  logic [CFG_DATA_W-1:0]  write_data,

  // Slice sensor interfaces
  output logic                   sns_start,
  output logic [TRIM_W-1:0]      sns_trim,
  input  logic [3:0][CODE_W-1:0] sns_code,
  input  logic [3:0]             sns_valid,

  // Telemetry packet to the XC bottom station
  output logic                   telem_vld,
  output logic [REQ_W-1:0]       telem_flit,
  input  logic                   telem_take,

  output logic                   throttle
);

  // Throttle release level, a register of the readout alone. It is not in
  // sad_pkg, which the slice compiles too.
  localparam logic [11:0] CFG_RELEASE   = 12'h305;
  localparam logic [9:0]  RELEASE_RESET = 10'd1023;

  logic [17:0]              period;
  logic [15:0]              timeout;
  logic [CODE_W-1:0]        trip;
  logic [CODE_W-1:0]        release_level;
  logic                     enable;
  logic                     telemetry;
  logic [17:0]              period_count;
  logic [17:0]              period_reload;
  logic [15:0]              elapsed;
  logic                     measuring;
  logic                     launch;
  logic                     finish;
  logic [3:0]               fresh;
  logic [3:0]               over;
  logic [3:0]               hot;
  logic [3:0]               hot_next;
  logic [3:0][CODE_W-1:0]   code;
  logic [7:0]               sequence_number;
  logic [4*CODE_W-1:0]      packet_code;
  logic [3:0]               packet_fresh;
  logic [3:0]               packet_over;
  logic [7:0]               packet_sequence;
  logic                     packet_clk;

  // Readout registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period    <= PERIOD_RESET;
      timeout   <= TIMEOUT_RESET;
      trip      <= TRIP_RESET;
      release_level <= RELEASE_RESET;
      sns_trim  <= TRIM_RESET;
      enable    <= 1'b1;
      telemetry <= 1'b1;
    end else if (write_vld) begin
      case (write_addr)
        CFG_PERIOD:  period    <= write_data[17:0];
        CFG_TIMEOUT: timeout   <= write_data[15:0];
        CFG_TRIP:    trip      <= write_data[CODE_W-1:0];
        CFG_RELEASE: release_level <= write_data[CODE_W-1:0];
        CFG_TRIM:    sns_trim  <= write_data[TRIM_W-1:0];
        CFG_CONTROL: begin
          enable    <= write_data[0];
          telemetry <= write_data[1];
        end
        default: ;
      endcase
    end
  end

  // Period count in clk_sns cycles. Reset loads a whole period and a
  // period write restarts the count. Neither guards against a stale
  // start: the slice's interface gives its sensor no start before the
  // readout's first after reset.
  assign period_reload = (period == '0) ? '0 : period - 1'b1;
  assign launch        = sns_phase && enable && !measuring && (period_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_count <= PERIOD_RESET - 1'b1;
    end else if (write_vld && write_addr == CFG_PERIOD) begin
      period_count <= (write_data[17:0] == '0) ? '0 : write_data[17:0] - 1'b1;
    end else if (launch) begin
      period_count <= period_reload;
    end else if (sns_phase && period_count != '0) begin
      period_count <= period_count - 1'b1;
    end
  end

  // Start held for one clk_sns period from the cycle after a clk_sns edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sns_start <= 1'b0;
    end else if (sns_phase) begin
      sns_start <= launch;
    end
  end

  // Measurement window
  assign finish = measuring && ((fresh == '1) || (elapsed >= timeout));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      elapsed   <= '0;
    end else begin
      if (launch) begin
        measuring <= 1'b1;
      end else if (finish) begin
        measuring <= 1'b0;
      end
      if (launch) begin
        elapsed <= '0;
      end else if (measuring && sns_phase) begin
        elapsed <= elapsed + 1'b1;
      end
    end
  end

  // Codes, first reading of each slice in the window
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n || launch) begin
        fresh[slice] <= 1'b0;
        code[slice]  <= '0;
      end else if (measuring && !finish && sns_valid[slice] && !fresh[slice]) begin
        fresh[slice] <= 1'b1;
        code[slice]  <= sns_code[slice];
      end
    end

    // Held bit: set by a reading at or above the trip level, cleared by a
    // reading below the release level, kept by a missed reading. Setting
    // wins where both hold.
    always_comb begin
      hot_next[slice] = hot[slice];
      if (fresh[slice] && code[slice] < release_level) begin
        hot_next[slice] = 1'b0;
      end
      if (fresh[slice] && code[slice] >= trip) begin
        hot_next[slice] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hot[slice] <= 1'b0;
      end else if (finish) begin
        hot[slice] <= hot_next[slice];
      end
    end

    assign over[slice] = !fresh[slice] || hot_next[slice];
  end

  // Throttle and sequence number at the end of each measurement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      throttle        <= 1'b0;
      sequence_number <= '0;
    end else if (finish) begin
      throttle        <= over != '0;
      sequence_number <= sequence_number + 1'b1;
    end
  end

  // Telemetry packet, a newer one replaces one still waiting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      telem_vld <= 1'b0;
    end else if (finish && telemetry) begin
      telem_vld <= 1'b1;
    end else if (telem_take) begin
      telem_vld <= 1'b0;
    end
  end

  sad_clock_gate u_packet_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (finish && telemetry),
    .scan_en (scan_en),
    .gclk    (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_code     <= code;
    packet_fresh    <= fresh;
    packet_over     <= over;
    packet_sequence <= sequence_number;
  end

  always_comb begin
    telem_flit           = '0;
    telem_flit[39:0]     = packet_code;
    telem_flit[43:40]    = packet_fresh;
    telem_flit[47:44]    = packet_over;
    telem_flit[55:48]    = packet_sequence;
    telem_flit[RQ_TELEM] = 1'b1;
  end

endmodule
