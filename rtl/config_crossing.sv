module config_crossing (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        clk,
  input  logic        reset,

  input  logic        start_request,
  input  logic [8:0]  frame_rows,
  input  logic [1:0]  range_l2,
  input  logic [1:0]  range_l1,
  input  logic [1:0]  range_l0,
  input  logic [15:0] threshold,
  output logic        start_refused,
  output logic        status_busy,
  output logic        status_engine_reset,
  output logic        done_event,
  output logic        input_error_event,

  output logic        job_start,
  output logic [8:0]  job_frame_rows,
  output logic [1:0]  job_range_l2,
  output logic [1:0]  job_range_l1,
  output logic [1:0]  job_range_l0,
  output logic [15:0] job_threshold,
  input  logic        job_done,
  input  logic        input_error
);

  // cfg_clk side
  logic       start_pending_q;
  logic       request_q;
  logic [1:0] event_ack_q;
  logic       start_ack_sync;
  logic       busy_sync;
  logic       engine_reset_sync;
  logic [1:0] event_request_sync;

  // clk side
  logic       request_was_low_q;
  logic       start_ack_q;
  logic       start_refused_q;
  logic       busy_q;
  logic       busy_return_q;
  logic       job_start_q;
  logic [1:0] event_request_q;
  logic [1:0] event_pending_q;
  logic       request_sync;
  logic [1:0] event_ack_sync;
  logic       take;
  logic       accept;
  logic [1:0] events;
  logic [1:0] event_idle;

  // start request, cfg_clk side
  // A start is sent one edge after its access. The reset synchronizer masks cfg_ack from the edge at which
  // its output rises but clears these flops only at the next one, so a start performed at that edge is
  // dropped here with its acknowledge and the hub's held request is taken again after the reset.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset)
      start_pending_q <= 1'b0;
    else
      start_pending_q <= start_request;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset)
      request_q <= 1'b0;
    else if (start_pending_q)
      request_q <= 1'b1;
    else if (start_ack_sync | engine_reset_sync)
      request_q <= 1'b0;
  end

  // the result flop is read without a synchronizer, because it is stable while the acknowledge is high
  assign start_refused = request_q & (engine_reset_sync | (start_ack_sync & start_refused_q));
  assign status_busy = request_q | start_ack_sync | busy_sync;
  assign status_engine_reset = engine_reset_sync;

  synchronizer #(
    .WIDTH(1)
  ) u_sync_start_ack (
    .clk(cfg_clk),
    .async_in(start_ack_q),
    .sync_out(start_ack_sync)
  );

  synchronizer #(
    .WIDTH(1)
  ) u_sync_busy (
    .clk(cfg_clk),
    .async_in(busy_return_q),
    .sync_out(busy_sync)
  );

  synchronizer #(
    .WIDTH(1)
  ) u_sync_engine_reset (
    .clk(cfg_clk),
    .async_in(reset),
    .sync_out(engine_reset_sync)
  );

  // status events, cfg_clk side
  synchronizer #(
    .WIDTH(2)
  ) u_sync_event_request (
    .clk(cfg_clk),
    .async_in(event_request_q),
    .sync_out(event_request_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset)
      event_ack_q <= 2'b00;
    else
      event_ack_q <= event_request_sync;
  end

  assign done_event = event_request_sync[0] & ~event_ack_q[0];
  assign input_error_event = event_request_sync[1] & ~event_ack_q[1];

  // start request, clk side
  synchronizer #(
    .WIDTH(1)
  ) u_sync_start_request (
    .clk(clk),
    .async_in(request_q),
    .sync_out(request_sync)
  );

  // a request still high from before the reset is never taken
  assign take = request_sync & request_was_low_q & ~start_ack_q;
  assign accept = take & ~busy_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_was_low_q <= 1'b0;
      start_ack_q <= 1'b0;
      busy_q <= 1'b0;
      job_start_q <= 1'b0;
    end else begin
      if (!request_sync)
        request_was_low_q <= 1'b1;
      start_ack_q <= take | (start_ack_q & request_sync);
      if (accept)
        busy_q <= 1'b1;
      else if (job_done)
        busy_q <= 1'b0;
      job_start_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      start_refused_q <= busy_q;
  end

  // configuration capture, held by the register port from request to acknowledge
  always_ff @(posedge clk) begin
    if (accept) begin
      job_frame_rows <= frame_rows;
      job_range_l2 <= range_l2;
      job_range_l1 <= range_l1;
      job_range_l0 <= range_l0;
      job_threshold <= threshold;
    end
  end

  assign job_start = job_start_q;

  // status events, clk side
  synchronizer #(
    .WIDTH(2)
  ) u_sync_event_ack (
    .clk(clk),
    .async_in(event_ack_q),
    .sync_out(event_ack_sync)
  );

  assign events = {input_error, job_done};
  assign event_idle = ~event_request_q & ~event_ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_request_q <= 2'b00;
      event_pending_q <= 2'b00;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (event_idle[i]) begin
          event_request_q[i] <= events[i] | event_pending_q[i];
          event_pending_q[i] <= 1'b0;
        end else begin
          if (event_ack_sync[i])
            event_request_q[i] <= 1'b0;
          event_pending_q[i] <= event_pending_q[i] | events[i];
        end
      end
    end
  end

  // busy is held until the done event is delivered, so no status read after a job shows both low
  always_ff @(posedge clk) begin
    if (reset)
      busy_return_q <= 1'b0;
    else
      busy_return_q <= busy_q | event_request_q[0];
  end

endmodule
