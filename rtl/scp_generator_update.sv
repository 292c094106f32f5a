module scp_generator_update (
  input  logic             rst,

  input  logic [3:0]       address_advance,
  input  logic [1:0]       loop_advance,
  input  logic             write,
  input  logic [2:0]       write_generator,
  input  logic [2:0]       write_field,
  input  logic [20:0]      write_value,

  input  logic [3:0][20:0] base,
  input  logic [3:0][20:0] stride,
  input  logic [3:0][20:0] outer_stride,
  input  logic [3:0][20:0] current,
  input  logic [3:0]       link,
  input  logic [1:0][15:0] index,
  input  logic [1:0][15:0] bound,

  output logic [3:0]       base_load,
  output logic [3:0]       stride_load,
  output logic [3:0]       outer_load,
  output logic [3:0]       current_load,
  output logic [3:0]       link_load,
  output logic [1:0]       index_load,
  output logic [1:0]       bound_load,
  output logic [3:0][20:0] base_next,
  output logic [3:0][20:0] current_next,
  output logic [1:0][15:0] index_next,
  output logic [20:0]      write_data,

  input  logic [2:0]       read_generator,
  input  logic [2:0]       read_field,
  output logic [20:0]      read_data
);

  logic [1:0] loop_wrap;

  assign write_data = rst ? '0 : write_value;

  // loop generators
  for (genvar loop = 0; loop < 2; loop++) begin : g_loop
    logic        written;
    logic        step;
    logic [15:0] incremented;

    assign written = write & (write_generator == 3'(4 + loop));
    assign step = loop_advance[loop] & ~written;
    assign incremented = index[loop] + 16'd1;
    assign loop_wrap[loop] = step & (incremented == bound[loop]);

    assign index_load[loop] = step | (written & (write_field == 3'd0));
    assign bound_load[loop] = written & (write_field == 3'd1);

    always_comb begin
      if (rst | loop_wrap[loop])
        index_next[loop] = '0;
      else if (written)
        index_next[loop] = write_value[15:0];
      else
        index_next[loop] = incremented;
    end
  end

  // address generators; a wrap step replaces the generator's own advance
  for (genvar address = 0; address < 4; address++) begin : g_address
    logic        written;
    logic        wrap_step;
    logic [20:0] stepped_base;

    assign written = write & (write_generator == 3'(address));
    assign wrap_step = ~written & loop_wrap[link[address]];
    assign stepped_base = base[address] + outer_stride[address];

    assign base_load[address] = wrap_step | (written & (write_field == 3'd0));
    assign stride_load[address] = written & (write_field == 3'd1);
    assign outer_load[address] = written & (write_field == 3'd2);
    assign current_load[address] = wrap_step | (~written & address_advance[address])
                                 | (written & ((write_field == 3'd0) | (write_field == 3'd3)));
    assign link_load[address] = written & (write_field == 3'd4);

    always_comb begin
      if (rst)
        base_next[address] = '0;
      else if (written)
        base_next[address] = write_value;
      else
        base_next[address] = stepped_base;
    end

    always_comb begin
      if (rst)
        current_next[address] = '0;
      else if (written)
        current_next[address] = write_value;
      else if (wrap_step)
        current_next[address] = stepped_base;
      else
        current_next[address] = current[address] + stride[address];
    end
  end

  // field read
  always_comb begin
    read_data = '0;
    if (read_generator[2]) begin
      if (read_field == 3'd0)
        read_data = {5'd0, index[read_generator[0]]};
      else
        read_data = {5'd0, bound[read_generator[0]]};
    end else begin
      case (read_field)
        3'd0:    read_data = base[read_generator[1:0]];
        3'd1:    read_data = stride[read_generator[1:0]];
        3'd2:    read_data = outer_stride[read_generator[1:0]];
        3'd3:    read_data = current[read_generator[1:0]];
        default: read_data = {20'd0, link[read_generator[1:0]]};
      endcase
    end
  end

endmodule
