module scp_generators (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             update,
  input  logic [3:0]       base_load,
  input  logic [3:0]       stride_load,
  input  logic [3:0]       outer_load,
  input  logic [3:0]       current_load,
  input  logic [3:0]       link_load,
  input  logic [1:0]       index_load,
  input  logic [1:0]       bound_load,

  input  logic [3:0][20:0] base_next,
  input  logic [3:0][20:0] current_next,
  input  logic [1:0][15:0] index_next,
  input  logic [20:0]      write_data,

  output logic [3:0][20:0] base,
  output logic [3:0][20:0] stride,
  output logic [3:0][20:0] outer_stride,
  output logic [3:0][20:0] current,
  output logic [3:0]       link,
  output logic [1:0][15:0] index,
  output logic [1:0][15:0] bound
);

  // next values come from the shared update unit and are zero while rst is
  // high. the clock gate alone decides whether a field loads.

  // address generators
  for (genvar address = 0; address < 4; address++) begin : g_address
    logic        base_clk;
    logic        stride_clk;
    logic        outer_clk;
    logic        current_clk;
    logic        link_clk;
    logic [20:0] base_q;
    logic [20:0] stride_q;
    logic [20:0] outer_q;
    logic [20:0] current_q;
    logic        link_q;

    scp_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (rst | (update & base_load[address])),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    scp_clock_gate u_stride_gate (
      .clk         (clk),
      .enable      (rst | (update & stride_load[address])),
      .test_enable (scan_en),
      .gated_clk   (stride_clk)
    );

    scp_clock_gate u_outer_gate (
      .clk         (clk),
      .enable      (rst | (update & outer_load[address])),
      .test_enable (scan_en),
      .gated_clk   (outer_clk)
    );

    scp_clock_gate u_current_gate (
      .clk         (clk),
      .enable      (rst | (update & current_load[address])),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    scp_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (rst | (update & link_load[address])),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge base_clk) begin
      base_q <= base_next[address];
    end

    always_ff @(posedge stride_clk) begin
      stride_q <= write_data;
    end

    always_ff @(posedge outer_clk) begin
      outer_q <= write_data;
    end

    always_ff @(posedge current_clk) begin
      current_q <= current_next[address];
    end

    always_ff @(posedge link_clk) begin
      link_q <= write_data[0];
    end

    assign base[address] = base_q;
    assign stride[address] = stride_q;
    assign outer_stride[address] = outer_q;
    assign current[address] = current_q;
    assign link[address] = link_q;
  end

  // loop generators
  for (genvar loop = 0; loop < 2; loop++) begin : g_loop
    logic        index_clk;
    logic        bound_clk;
    logic [15:0] index_q;
    logic [15:0] bound_q;

    scp_clock_gate u_index_gate (
      .clk         (clk),
      .enable      (rst | (update & index_load[loop])),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    scp_clock_gate u_bound_gate (
      .clk         (clk),
      .enable      (rst | (update & bound_load[loop])),
      .test_enable (scan_en),
      .gated_clk   (bound_clk)
    );

    always_ff @(posedge index_clk) begin
      index_q <= index_next[loop];
    end

    always_ff @(posedge bound_clk) begin
      bound_q <= write_data[15:0];
    end

    assign index[loop] = index_q;
    assign bound[loop] = bound_q;
  end

endmodule
