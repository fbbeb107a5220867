module tical_ring_host #(
  parameter int NODES = 9
) (
  input  logic ring_clk,
  output logic [7:0] ring_in_data,
  output logic ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic ring_out_frame
);

  localparam int PACKET_BYTES = 12;
  localparam longint NEVER_CYCLE = 64'sh3fff_ffff_ffff_ffff;

  typedef logic [7:0] packet_t [PACKET_BYTES];

  typedef struct {
    int id;
    logic [7:0] bytes [PACKET_BYTES];
    longint earliest;
  } request_t;

  typedef struct {
    logic [7:0] rdata;
    logic [7:0] status;
    longint start;
  } response_t;

  longint cycle;
  longint next_start;
  int next_id;
  int errors;
  int packets_sent;
  longint disturbed_from;
  longint disturbed_until;

  request_t requests [$];
  packet_t send_bytes;
  int send_index;
  int sent_id [longint];
  packet_t sent_bytes [longint];
  response_t responses [int];

  packet_t collect_bytes;
  longint lost [$];
  int collect_count;
  longint collect_start;

  initial begin
    cycle = 0;
    next_start = 0;
    next_id = 0;
    errors = 0;
    packets_sent = 0;

    // the bench holds ring_rst_n low from time 0, so nothing at the ring output counts until its release
    disturbed_from = 0;
    disturbed_until = NEVER_CYCLE;

    send_index = -1;
    collect_count = -1;
    collect_start = 0;
    ring_in_data = 8'd0;
    ring_in_frame = 1'b0;
  end

  function automatic bit quiet();
    return disturbed_from < 0 || cycle > disturbed_until + NODES + PACKET_BYTES;
  endfunction

  // the ring's reset starts and ends
  function automatic void reset_edge(bit level);
    if (!level) begin
      disturb();
    end else begin
      disturbed_until = cycle;
    end
  endfunction

  // Shift mode moves every node's flops through the chains, so it disturbs the ring like a reset, and the
  // ring is judged again only after the reset that must follow it.
  function automatic void disturb();
    if (disturbed_until != NEVER_CYCLE)
      disturbed_from = cycle;
    disturbed_until = NEVER_CYCLE;
  endfunction

  // a returned packet is matched to the one sent NODES cycles before it
  function automatic void finish(longint start, bit came_back);
    response_t response;
    logic [7:0] expected_header;
    int id = sent_id[start];
    response.start = start;
    response.rdata = 8'h00;
    response.status = 8'hfe;

    // a packet that met a reset of the ring may come back cut or emptied
    if (came_back && start + NODES + PACKET_BYTES >= disturbed_from && start <= disturbed_until) begin
      responses[id] = response;
      sent_id.delete(start);
      sent_bytes.delete(start);
      return;
    end
    if (came_back) begin
      expected_header = {sent_bytes[start][0][7], sent_bytes[start][0][6:3] - 4'(NODES), sent_bytes[start][0][2:0]};
      if (collect_bytes[0] != expected_header) begin
        $display("BENCH FAIL ring: header 0x%02h returned, 0x%02h expected (packet of cycle %0d)", collect_bytes[0],
                 expected_header, start);
        errors++;
      end
      for (int k = 1; k < 10; k++) begin
        if (collect_bytes[k] != sent_bytes[start][k]) begin
          $display("BENCH FAIL ring: byte %0d came back 0x%02h, sent 0x%02h (packet of cycle %0d)", k,
                   collect_bytes[k], sent_bytes[start][k], start);
          errors++;
        end
      end
      response.rdata = collect_bytes[10];
      response.status = collect_bytes[11];
      if ((sent_bytes[start][0][7] || response.status != 8'h80) && response.rdata != 8'd0) begin
        $display("BENCH FAIL ring: read data 0x%02h with status 0x%02h for a %s (packet of cycle %0d)", response.rdata,
                 response.status, sent_bytes[start][0][7] ? "write" : "read", start);
        errors++;
      end
    end
    responses[id] = response;
    sent_id.delete(start);
    sent_bytes.delete(start);
  endfunction

  // a symbol driven at negedge k leaves the last node before negedge k + NODES
  always @(negedge ring_clk) begin
    cycle++;

    if (ring_out_frame) begin
      if (collect_count >= 0 && collect_count < PACKET_BYTES && quiet()) begin
        $display("BENCH FAIL ring: packet of cycle %0d cut after %0d bytes", collect_start, collect_count);
        errors++;
      end
      collect_count = 0;
      collect_start = cycle - NODES;
    end
    if (collect_count >= 0 && collect_count < PACKET_BYTES) begin
      collect_bytes[collect_count] = ring_out_data;
      collect_count++;
      if (collect_count == PACKET_BYTES) begin
        if (sent_id.exists(collect_start)) begin
          finish(collect_start, 1'b1);
        end else if (quiet()) begin
          $display("BENCH FAIL ring: a packet nobody sent came back at cycle %0d", cycle);
          errors++;
        end
      end
    end else if (ring_out_data != 8'd0 && quiet()) begin
      $display("BENCH FAIL ring: data 0x%02h outside a packet at cycle %0d", ring_out_data, cycle);
      errors++;
    end

    // packets that never came back
    lost.delete();
    foreach (sent_id[start])
      if (start + NODES + PACKET_BYTES < cycle)
        lost.push_back(start);
    foreach (lost[k])
      finish(lost[k], 1'b0);

    if (send_index < 0 && requests.size() > 0 && cycle >= next_start && cycle >= requests[0].earliest) begin
      send_bytes = requests[0].bytes;
      sent_id[cycle] = requests[0].id;
      sent_bytes[cycle] = send_bytes;
      void'(requests.pop_front());
      send_index = 0;
      next_start = cycle + PACKET_BYTES;
      packets_sent++;
    end
    if (send_index >= 0) begin
      ring_in_frame <= send_index == 0;
      ring_in_data <= send_bytes[send_index];
      send_index = send_index == PACKET_BYTES - 1 ? -1 : send_index + 1;
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'd0;
    end
  end

  // queue a packet, sent no earlier than ring cycle earliest, at the minimum spacing behind the others
  function automatic int post(bit write, int hop, logic [7:0] address, logic [7:0] wdata, longint earliest);
    request_t request;
    request.id = next_id++;
    request.bytes[0] = {write, hop[3:0], 3'b000};
    request.bytes[1] = address;
    request.bytes[2] = wdata;
    for (int k = 3; k < PACKET_BYTES; k++)
      request.bytes[k] = 8'd0;
    request.earliest = earliest;
    requests.push_back(request);
    return request.id;
  endfunction

  // status 0xfe: the packet never came back
  task automatic result(int id, output logic [7:0] rdata, output logic [7:0] status, output longint start);
    while (!responses.exists(id))
      @(negedge ring_clk);
    rdata = responses[id].rdata;
    status = responses[id].status;
    start = responses[id].start;
    responses.delete(id);
  endtask

  task automatic access(input bit write, input int hop, input logic [7:0] address, input logic [7:0] wdata,
                        output logic [7:0] rdata, output logic [7:0] status);
    longint start;
    result(post(write, hop, address, wdata, 0), rdata, status, start);
  endtask

endmodule
