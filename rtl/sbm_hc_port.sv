module sbm_hc_port (
  input  logic        clk,
  input  logic        rst_ports,
  input  logic        hold,

  input  logic [63:0] hc_cmd_data,
  input  logic        hc_cmd_valid,
  output logic        hc_cmd_ready,
  output logic [63:0] hc_rsp_data,
  output logic        hc_rsp_valid,
  input  logic        hc_rsp_ready,

  output logic [63:0] cmd_data,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  input  logic [63:0] rsp_data,
  input  logic        rsp_valid,
  output logic        rsp_ready,

  output logic        idle
);

  logic        cmd_accept;
  logic        cmd_load;
  logic        cmd_skid_valid;
  logic        cmd_skid_next;
  logic [63:0] cmd_skid_data;
  logic        rsp_accept;
  logic        rsp_load;
  logic        rsp_skid_valid;
  logic [63:0] rsp_skid_data;

  // command skid
  assign cmd_accept = hc_cmd_valid & hc_cmd_ready;
  assign cmd_load = ~cmd_valid | cmd_ready;
  assign cmd_skid_next = ~cmd_load & (cmd_skid_valid | cmd_accept);

  always_ff @(posedge clk) begin
    if (rst_ports) begin
      hc_cmd_ready <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_skid_valid <= 1'b0;
    end else begin
      hc_cmd_ready <= ~hold & ~cmd_skid_next;
      cmd_skid_valid <= cmd_skid_next;
      if (cmd_load) begin
        cmd_valid <= cmd_skid_valid | cmd_accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~cmd_skid_valid) begin
      cmd_skid_data <= hc_cmd_data;
    end
    if (cmd_load) begin
      cmd_data <= cmd_skid_valid ? cmd_skid_data : hc_cmd_data;
    end
  end

  // response skid
  assign rsp_ready = ~rsp_skid_valid;
  assign rsp_accept = rsp_valid & rsp_ready;
  assign rsp_load = ~hc_rsp_valid | hc_rsp_ready;

  always_ff @(posedge clk) begin
    if (rst_ports) begin
      hc_rsp_valid <= 1'b0;
      rsp_skid_valid <= 1'b0;
    end else if (rsp_load) begin
      hc_rsp_valid <= rsp_skid_valid | rsp_accept;
      rsp_skid_valid <= 1'b0;
    end else if (rsp_accept) begin
      rsp_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~rsp_skid_valid) begin
      rsp_skid_data <= rsp_data;
    end
    if (rsp_load) begin
      hc_rsp_data <= rsp_skid_valid ? rsp_skid_data : rsp_data;
    end
  end

  // closed and empty, so no command can reach the allocator
  assign idle = ~hc_cmd_ready & ~cmd_valid & ~hc_rsp_valid & ~rsp_skid_valid;

endmodule
