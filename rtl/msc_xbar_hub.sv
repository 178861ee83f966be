module msc_xbar_hub
  import msc_pkg::*;
#(
  parameter int HUB = 0,
  parameter int ROUTE_COPIES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_en,
  input  logic                       hold,

  input  logic [1:0]                 head_valid,
  input  logic [1:0][1:0]            head_slice,
  input  logic [1:0][2:0]            head_opcode,
  input  logic [1:0][ID_BITS-1:0]    head_id,
  input  logic [1:0][ADDR_BITS-1:0]  head_addr,
  input  logic [1:0][LINE_BITS-1:0]  head_data,
  input  logic [1:0][HASH_BITS-1:0]  head_hash,
  input  logic [1:0]                 head_pred,
  output logic [1:0]                 head_pop,
  input  logic [1:0][ROUTE_COPIES-1:0]      head_route_valid,
  input  logic [1:0][ROUTE_COPIES-1:0][1:0] head_route_slice,

  output logic [1:0]                 xreq_valid,
  input  logic [1:0]                 xreq_ready,
  output logic [1:0][2:0]            xreq_opcode,
  output logic [1:0][ID_BITS-1:0]    xreq_id,
  output logic [1:0][ADDR_BITS-1:0]  xreq_addr,
  output logic [1:0][LINE_BITS-1:0]  xreq_data,
  output logic [1:0]                 xreq_port,
  output logic [1:0]                 xreq_pred,
  output logic [1:0][HASH_BITS-1:0]  xreq_hash,

  input  logic [1:0]                 xrsp_valid,
  output logic [1:0]                 xrsp_ready,
  input  logic [1:0][2:0]            xrsp_opcode,
  input  logic [1:0][ID_BITS-1:0]    xrsp_id,
  input  logic [1:0][ADDR_BITS-1:0]  xrsp_addr,
  input  logic [1:0][LINE_BITS-1:0]  xrsp_data,
  input  logic [1:0]                 xrsp_port,

  output logic [1:0]                 near_valid,
  output logic [1:0][2:0]            near_opcode,
  output logic [1:0][ID_BITS-1:0]    near_id,
  output logic [1:0][ADDR_BITS-1:0]  near_addr,
  output logic [1:0][LINE_BITS-1:0]  near_data,
  input  logic [1:0]                 near_pop,

  output logic                       far_valid,
  output logic [1:0]                 far_slice,
  output logic [2:0]                 far_opcode,
  output logic [ID_BITS-1:0]         far_id,
  output logic [ADDR_BITS-1:0]       far_addr,
  output logic [LINE_BITS-1:0]       far_data,
  input  logic                       far_pop,

  output logic                       busy
);

  localparam int RSP_BITS = 3 + ID_BITS + ADDR_BITS + LINE_BITS + 1;
  localparam int REQ_BITS = 3 + ID_BITS + ADDR_BITS + LINE_BITS + HASH_BITS + 1;

  logic [1:0][REQ_BITS-1:0]     head_payload;
  logic [1:0][REQ_BITS-1:0]     request_payload;
  logic [1:0][ROUTE_COPIES-1:0] route_select;

  logic [1:0][1:0]          want;
  logic [1:0]               select;
  logic [1:0]               ready_q;
  logic [1:0]               gap_q;
  logic [1:0]               favour_q;

  logic [1:0][RSP_BITS-1:0] buffer_in;
  logic [1:0][RSP_BITS-1:0] buffer_out;
  logic [1:0]               buffer_valid;
  logic [1:0]               buffer_pop;
  logic [1:0][2:0]          buffer_opcode;
  logic [1:0][ID_BITS-1:0]  buffer_id;
  logic [1:0][ADDR_BITS-1:0] buffer_addr;
  logic [1:0][LINE_BITS-1:0] buffer_data;
  logic [1:0]               buffer_port;
  logic [1:0]               far_want;
  logic                     far_select;
  logic                     far_favour_q;

  // requests to the two slices of this hub
  // The slice's ready is registered here and allows a request in the next cycle. Every request
  // sent is taken, since the slice keeps room for those sent before the top sees its ready fall.
  for (genvar local_slice = 0; local_slice < 2; local_slice++) begin : g_request
    for (genvar port = 0; port < 2; port++) begin : g_want
      assign want[local_slice][port] = head_valid[port] && head_slice[port] == 2'(2 * HUB + local_slice);
    end

    assign select[local_slice] = (want[local_slice] == 2'b11) ? favour_q[local_slice] : want[local_slice][1];

    assign xreq_valid[local_slice] = want[local_slice] != 2'b00 && ready_q[local_slice] && !gap_q[local_slice] && !hold;
    assign xreq_port[local_slice] = select[local_slice];

    // payload steered by the copies, each the same select as the one above
    for (genvar copy = 0; copy < ROUTE_COPIES; copy++) begin : g_route
      logic [1:0] route_want;

      for (genvar port = 0; port < 2; port++) begin : g_want
        assign route_want[port] = head_route_valid[port][copy] && head_route_slice[port][copy] == 2'(2 * HUB + local_slice);
      end

      assign route_select[local_slice][copy] = (route_want == 2'b11) ? favour_q[local_slice] : route_want[1];
    end

    always_comb begin
      for (int bit_index = 0; bit_index < REQ_BITS; bit_index++) begin
        request_payload[local_slice][bit_index] = head_payload[route_select[local_slice][bit_index * ROUTE_COPIES / REQ_BITS]][bit_index];
      end
    end

    assign {xreq_opcode[local_slice], xreq_id[local_slice], xreq_addr[local_slice], xreq_data[local_slice], xreq_hash[local_slice], xreq_pred[local_slice]} = request_payload[local_slice];

    // The cycle after an install or writeback carries no request to that slice. Below full width
    // the slice's input register holds the line for both cycles, and at every width the slice's
    // write channel keeps a burst every two cycles only at this rate.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q[local_slice] <= 1'b0;
        gap_q[local_slice] <= 1'b0;
        favour_q[local_slice] <= 1'b0;
      end else begin
        ready_q[local_slice] <= xreq_ready[local_slice];
        gap_q[local_slice] <= xreq_valid[local_slice] && xreq_opcode[local_slice] != OP_LOOKUP;
        if (xreq_valid[local_slice]) begin
          favour_q[local_slice] <= !select[local_slice];
        end
      end
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_payload
    assign head_payload[port] = {head_opcode[port], head_id[port], head_addr[port], head_data[port], head_hash[port], head_pred[port]};
  end

  for (genvar port = 0; port < 2; port++) begin : g_pop
    assign head_pop[port] = (xreq_valid[0] && select[0] == 1'(port)) || (xreq_valid[1] && select[1] == 1'(port));
  end

  // responses from the two slices of this hub
  for (genvar local_slice = 0; local_slice < 2; local_slice++) begin : g_response
    assign buffer_in[local_slice] = {xrsp_opcode[local_slice], xrsp_id[local_slice], xrsp_addr[local_slice], xrsp_data[local_slice], xrsp_port[local_slice]};

    msc_xbar_buffer #(
      .WIDTH(RSP_BITS)
    ) u_buffer (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_en  (test_en),
      .in_valid (xrsp_valid[local_slice]),
      .in_ready (xrsp_ready[local_slice]),
      .in_data  (buffer_in[local_slice]),
      .out_valid(buffer_valid[local_slice]),
      .out_data (buffer_out[local_slice]),
      .out_pop  (buffer_pop[local_slice])
    );

    assign {buffer_opcode[local_slice], buffer_id[local_slice], buffer_addr[local_slice], buffer_data[local_slice], buffer_port[local_slice]} = buffer_out[local_slice];

    assign near_valid[local_slice] = buffer_valid[local_slice] && buffer_port[local_slice] == 1'(HUB);
    assign near_opcode[local_slice] = buffer_opcode[local_slice];
    assign near_id[local_slice] = buffer_id[local_slice];
    assign near_addr[local_slice] = buffer_addr[local_slice];
    assign near_data[local_slice] = buffer_data[local_slice];
    assign far_want[local_slice] = buffer_valid[local_slice] && buffer_port[local_slice] != 1'(HUB);
    assign buffer_pop[local_slice] = near_pop[local_slice] || (far_pop && far_select == 1'(local_slice));
  end

  // one merged bus to the other port crosses the centre line
  assign far_select = (far_want == 2'b11) ? far_favour_q : far_want[1];
  assign far_valid = far_want != 2'b00;
  assign far_slice = 2'(2 * HUB) + {1'b0, far_select};
  assign far_opcode = buffer_opcode[far_select];
  assign far_id = buffer_id[far_select];
  assign far_addr = buffer_addr[far_select];
  assign far_data = buffer_data[far_select];

  assign busy = buffer_valid != 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_favour_q <= 1'b0;
    end else if (far_pop) begin
      far_favour_q <= !far_select;
    end
  end

endmodule
