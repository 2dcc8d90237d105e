module sbm_bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             cg_open,
  input  logic             test_enable,
  input  logic             load,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             empty,
  input  logic             grant,
  output logic [WIDTH-1:0] issued_data
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [DEPTH-1:0]            issue_select;

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // a request granted in this cycle is read out in the next one. a bypassing request was
  // loaded under the write pointer, and no later arrival can overwrite either entry before
  // the end of that next cycle. the select is one-hot and stays zero without a grant, so
  // the combining stage only ORs the banks
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      issue_select[i] <= grant && (empty ? write_pointer : read_pointer) == POINTER_BITS'(i);
    end
  end

  always_comb begin
    issued_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      issued_data = issued_data | (entry[i] & {WIDTH{issue_select[i]}});
    end
  end

  // storage
  // the entry under the write pointer loads on every arrival, so its enable does not wait
  // for the arbiter, and a request that bypasses the queue is overwritten later.
  // the load term is kept behind the gate too, because cg_open clocks every entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_load;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign entry[i] = stored;
    assign entry_load = load && write_pointer == POINTER_BITS'(i);

    sbm_clkgate u_gate (
      .clk         (clk),
      .enable      (entry_load | cg_open | rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_load) begin
        stored <= push_data;
      end
    end
  end

endmodule
