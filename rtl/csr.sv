module csr (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [9:0]   access_addr,
  input  logic [15:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         matcher_enable,
  output logic         log_enable,
  output logic [6:0]   timeout,
  output logic [8:0]   tick,
  output logic [6:0]   counter_clear,
  input  logic [223:0] counters,
  input  logic [6:0]   window_count,
  input  logic [7:0]   queue_count,
  input  logic [7:0]   log_pointer,
  input  logic         log_wrapped,
  output logic         log_read,
  output logic [7:0]   log_read_index,
  input  logic         log_read_done,
  input  logic [63:0]  log_read_data,
  output logic         bist_start,
  input  logic         bist_active,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [4:0]   bist_fail_macro,
  input  logic [7:0]   bist_fail_address,
  input  logic [15:0]  bist_cycles
);

  // word addresses, bits 11:2 of the byte address
  localparam logic [9:0] CTRL_ADDRESS = 10'h000;
  localparam logic [9:0] STATUS_ADDRESS = 10'h001;
  localparam logic [9:0] TIMEOUT_ADDRESS = 10'h002;
  localparam logic [9:0] PRESCALE_ADDRESS = 10'h003;
  localparam logic [9:0] TICK_ADDRESS = 10'h004;
  localparam logic [9:0] LOG_POINTER_ADDRESS = 10'h005;
  localparam logic [9:0] LOG_INDEX_ADDRESS = 10'h006;
  localparam logic [9:0] LOG_DATA_LO_ADDRESS = 10'h007;
  localparam logic [9:0] LOG_DATA_HI_ADDRESS = 10'h008;
  localparam logic [9:0] COUNTER_ADDRESS = 10'h010;
  localparam logic [9:0] WINDOW_PEAK_ADDRESS = 10'h017;
  localparam logic [9:0] BIST_CTRL_ADDRESS = 10'h020;
  localparam logic [9:0] BIST_STATUS_ADDRESS = 10'h021;
  localparam logic [9:0] BIST_CYCLES_ADDRESS = 10'h022;
  localparam int COUNTERS = 7;

  logic        enable;
  logic        log_error;
  logic [15:0] prescale;
  logic [15:0] prescale_count;
  logic [7:0]  log_index;
  logic [31:0] log_data_high;
  logic [31:0] read_value;
  logic        reading;
  logic        writing;
  logic        log_data_read;
  logic        log_read_allowed;
  logic [6:0]  window_peak;
  logic        window_peak_clear;
  logic        window_peak_rise;

  assign matcher_enable = enable & ~bist_active;
  assign log_read_index = log_index;

  assign reading = access_valid & ~access_write;
  assign writing = access_valid & access_write;
  assign log_data_read = reading & (access_addr == LOG_DATA_LO_ADDRESS);
  assign log_read_allowed = ~log_enable & ~bist_active;

  // read decode, writes and LOG_DATA_LO return 0 here
  always_comb begin
    read_value = '0;
    if (!access_write) begin
      case (access_addr)
        CTRL_ADDRESS: read_value = {30'b0, log_enable, enable};
        STATUS_ADDRESS: read_value = {9'b0, window_count, queue_count, 4'b0, log_wrapped, log_error, bist_active, matcher_enable};
        TIMEOUT_ADDRESS: read_value = {25'b0, timeout};
        PRESCALE_ADDRESS: read_value = {16'b0, prescale};
        TICK_ADDRESS: read_value = {23'b0, tick};
        LOG_POINTER_ADDRESS: read_value = {24'b0, log_pointer};
        LOG_INDEX_ADDRESS: read_value = {24'b0, log_index};
        LOG_DATA_HI_ADDRESS: read_value = log_data_high;
        BIST_STATUS_ADDRESS: read_value = {8'b0, bist_fail_address, 3'b0, bist_fail_macro, 5'b0, bist_fail, bist_done, bist_busy};
        BIST_CYCLES_ADDRESS: read_value = {16'b0, bist_cycles};
        WINDOW_PEAK_ADDRESS: read_value = {25'b0, window_peak};
        default: read_value = '0;
      endcase
      for (int index = 0; index < COUNTERS; index++) begin
        if (access_addr == COUNTER_ADDRESS + 10'(index))
          read_value = counters[32 * index +: 32];
      end
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      log_enable <= 1'b0;
      log_error <= 1'b0;
      timeout <= '0;
      prescale <= '0;
      log_index <= '0;
      counter_clear <= '0;
      bist_start <= 1'b0;
    end
    else begin
      counter_clear <= '0;
      bist_start <= 1'b0;
      if (log_data_read && !log_read_allowed)
        log_error <= 1'b1;
      if (writing) begin
        case (access_addr)
          CTRL_ADDRESS: begin
            enable <= access_wdata[0];
            log_enable <= access_wdata[1];
          end
          STATUS_ADDRESS: begin
            if (access_wdata[2])
              log_error <= 1'b0;
          end
          TIMEOUT_ADDRESS: timeout <= access_wdata[6:0];
          PRESCALE_ADDRESS: prescale <= access_wdata[15:0];
          LOG_INDEX_ADDRESS: log_index <= access_wdata[7:0];
          BIST_CTRL_ADDRESS: bist_start <= access_wdata[0] & ~enable & ~bist_busy;
          default: ;
        endcase
        for (int index = 0; index < COUNTERS; index++) begin
          if (access_addr == COUNTER_ADDRESS + 10'(index))
            counter_clear[index] <= 1'b1;
        end
      end
    end
  end

  // access handshake, a log read answers when the log returns its word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_done <= 1'b0;
      log_read <= 1'b0;
    end
    else begin
      access_done <= (access_valid & ~(log_data_read & log_read_allowed)) | log_read_done;
      log_read <= log_data_read & log_read_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (log_read_done)
      access_rdata <= log_read_data[31:0];
    else if (access_valid)
      access_rdata <= read_value;
  end

  always_ff @(posedge clk) begin
    if (log_read_done)
      log_data_high <= log_read_data[63:32];
  end

  // window occupancy peak, restarted from the occupancy of the clearing cycle
  assign window_peak_clear = writing & (access_addr == WINDOW_PEAK_ADDRESS);
  assign window_peak_rise = window_count > window_peak;

  always_ff @(posedge clk) begin
    if (!reset_n)
      window_peak <= '0;
    else if (window_peak_clear || window_peak_rise)
      window_peak <= window_count;
  end

  // tick prescaler, a smaller PRESCALE takes effect at once
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prescale_count <= '0;
      tick <= '0;
    end
    else if (prescale_count >= prescale) begin
      prescale_count <= '0;
      tick <= tick + 9'd1;
    end
    else begin
      prescale_count <= prescale_count + 16'd1;
    end
  end

endmodule
