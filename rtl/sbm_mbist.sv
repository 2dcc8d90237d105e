module sbm_mbist
  import sbm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        traffic_idle,
  input  logic        control_idle,
  input  logic [17:0] fail_in,

  output logic        clear_valid,
  output logic        bist_active,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_expect,
  output logic        bist_clear,

  output logic        busy,
  output logic        done,
  output logic [17:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR,
    RUN,
    FLUSH
  } state_t;

  localparam int FLUSH_BITS = $clog2(BIST_FLUSH_CYCLES + 1);

  state_t                state;
  logic [2:0]            element;
  logic                  second;
  logic [7:0]            address;
  logic [FLUSH_BITS-1:0] flush_count;

  logic                  two_ops;
  logic                  down;
  logic                  read_op;
  logic                  read_value;
  logic                  last_address;
  logic                  next_down;

  // March C-: w0; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); r0
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign read_op = (element == 3'd5) | (two_ops & !second);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign next_down = (element == 3'd2) | (element == 3'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
      clear_valid <= 1'b0;
      bist_active <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      clear_valid <= 1'b0;
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            done <= 1'b0;
          end
        end

        DRAIN: begin
          if (traffic_idle & control_idle) begin
            state <= CLEAR;
            clear_valid <= 1'b1;
            bist_clear <= 1'b1;
            bist_active <= 1'b1;
          end
        end

        CLEAR: begin
          state <= RUN;
        end

        RUN: begin
          bist_write <= !read_op;
          bist_read <= read_op;
          if ((element == 3'd5) & last_address) begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          if (flush_count == '0) begin
            state <= IDLE;
            done <= 1'b1;
            bist_active <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // march position
  always_ff @(posedge clk) begin
    if (state == CLEAR) begin
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (state == RUN) begin
      if (two_ops & !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (last_address) begin
          element <= element + 1'b1;
          address <= next_down ? 8'd255 : 8'd0;
        end else begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN) begin
      flush_count <= FLUSH_BITS'(BIST_FLUSH_CYCLES - 1);
    end else if (state == FLUSH) begin
      flush_count <= flush_count - 1'b1;
    end
  end

  // command payload
  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_data <= (element != 3'd0) & !read_value;
    bist_expect <= read_value;
  end

  // verdict
  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= '0;
    end else if ((state == FLUSH) & (flush_count == '0)) begin
      fail <= fail_in;
    end
  end

  assign busy = state != IDLE;

endmodule
