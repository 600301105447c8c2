module vector_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        result_valid,
  input  logic [63:0] result_word,
  input  logic        result_last,
  output logic        result_ready,

  output logic        m_axis_vec_tvalid,
  output logic [63:0] m_axis_vec_tdata,
  output logic        m_axis_vec_tlast,
  input  logic        m_axis_vec_tready,

  output logic        job_done
);

  logic        output_valid_q;
  logic [63:0] output_word_q;
  logic        output_last_q;
  logic        skid_valid_q;
  logic [63:0] skid_word_q;
  logic        skid_last_q;

  logic        accept;
  logic        transfer;
  logic        output_free;
  logic        skid_clock;

  assign result_ready = ~skid_valid_q;
  assign accept = result_valid & ~skid_valid_q;
  assign transfer = m_axis_vec_tvalid & m_axis_vec_tready;
  assign output_free = ~output_valid_q | m_axis_vec_tready;

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid_q <= 1'b0;
      output_last_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (output_free) begin
      output_valid_q <= skid_valid_q | accept;
      skid_valid_q <= 1'b0;
      if (skid_valid_q)
        output_last_q <= skid_last_q;
      else if (accept)
        output_last_q <= result_last;
    end else if (accept) begin
      skid_valid_q <= 1'b1;
    end
  end

  // entry data
  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid_q)
        output_word_q <= skid_word_q;
      else if (accept)
        output_word_q <= result_word;
    end
  end

  // The gate leaves out output_free, which follows m_axis_vec_tready. Its enable covers the load.
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (accept & ~output_free) begin
      skid_word_q <= result_word;
      skid_last_q <= result_last;
    end
  end

  // stream port
  assign m_axis_vec_tvalid = output_valid_q & ~reset;
  assign m_axis_vec_tdata = output_word_q;
  assign m_axis_vec_tlast = output_last_q;

  assign job_done = transfer & output_last_q;

endmodule
