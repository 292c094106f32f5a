module scp_ahb_slave (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        core_reset_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        request,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    WAIT,
    RESPOND,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic        core_running;
  logic        ready;
  logic        start;
  logic        bad_transfer;
  logic        raise;
  logic [11:2] phase_address;
  logic        phase_write;
  logic [2:0]  reset_wait;
  logic [3:0]  settle;
  logic [31:0] read_data;
  logic        read_error;

  scp_sync u_acknowledge_sync (
    .clk      (hclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  scp_sync u_core_reset_sync (
    .clk      (hclk),
    .async_in (core_reset_n),
    .sync_out (core_running)
  );

  // address phase
  assign ready        = (state == IDLE) || (state == ERROR_SECOND) || ((state == RESPOND) && !read_error);
  assign start        = ready && ahb_hsel && ahb_hready && ahb_htrans[1];
  assign bad_transfer = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);

  always_ff @(posedge hclk) begin
    if (start) begin
      phase_address <= ahb_haddr[11:2];
      phase_write   <= ahb_hwrite;
    end
  end

  // transfer
  // The core side alone decides whether a request is performed. This side
  // sees core_rst_n only through its own synchronizer, so a short core reset
  // can show up here after the core has already taken the request.
  assign raise = (state == ARM) && core_running && !acknowledge_sync && (settle == '0);

  always_ff @(posedge hclk) begin
    if (hrst) begin
      state      <= IDLE;
      request    <= 1'b0;
      reset_wait <= '0;
      settle     <= '1;
    end else begin
      // A request cut by an ahb or core reset can still be taken or refused
      // by the core some cycles later. settle keeps the request line and the
      // holding registers still until that acknowledge would be visible.
      if (!core_running)
        settle <= '1;
      else if (settle != '0)
        settle <= settle - 4'd1;
      if (core_running || raise || ((state != ARM) && (state != WAIT)))
        reset_wait <= '0;
      else
        reset_wait <= reset_wait + 3'd1;
      case (state)
        ARM: begin
          if (raise) begin
            request <= 1'b1;
            state   <= WAIT;
          end else if (!core_running && (reset_wait == 3'd3)) begin
            state <= ERROR_FIRST;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            // work acknowledged during a core reset is cleared by it
            if (core_running)
              state <= RESPOND;
            else
              state <= ERROR_FIRST;
          end else if (!core_running && (reset_wait == 3'd7)) begin
            // only a reset that overlaps the request shows for eight cycles,
            // and the core side never performs such a request afterwards
            request <= 1'b0;
            state   <= ERROR_FIRST;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          if (state == RESPOND && read_error)
            state <= ERROR_SECOND;
          else if (start && bad_transfer)
            state <= ERROR_FIRST;
          else if (start)
            state <= ARM;
          else
            state <= IDLE;
        end
      endcase
    end
  end

  // holding registers and response, no reset
  always_ff @(posedge hclk) begin
    if (raise) begin
      request_address <= phase_address;
      request_write   <= phase_write;
      request_wdata   <= ahb_hwdata;
    end
    if ((state == WAIT) && acknowledge_sync) begin
      read_data  <= response_rdata;
      read_error <= response_error;
    end
  end

  // bus outputs
  // RESPOND is the last cycle of an OKAY transfer, or the first ERROR cycle
  // of one that the core side refused.
  assign ahb_hreadyout = hrst || ready;
  assign ahb_hresp     = !hrst && ((state == ERROR_FIRST) || (state == ERROR_SECOND) || ((state == RESPOND) && read_error));
  assign ahb_hrdata    = read_data;

endmodule
