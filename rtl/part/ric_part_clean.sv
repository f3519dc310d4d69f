// Subtract the prediction, saturate, and slice to the tone's constellation
module ric_part_clean (
  input  logic               clk,

  input  logic signed [17:0] prediction_i,
  input  logic signed [17:0] prediction_q,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic [3:0]         bits,

  output logic signed [11:0] clean_i,
  output logic signed [11:0] clean_q,
  output logic signed [11:0] error_i,
  output logic signed [11:0] error_q
);

  logic signed [11:0] next_clean_i;
  logic signed [11:0] next_clean_q;
  logic [11:3]        next_error_i;
  logic [11:3]        next_error_q;
  logic [11:3]        error_i_q;
  logic [11:3]        error_q_q;
  logic [3:0]         levels;

  function automatic logic signed [11:0] subtract(input logic signed [11:0] sample,
                                                  input logic signed [17:0] prediction);
    logic signed [18:0] difference;
    difference = 19'(sample) - 19'(prediction);
    if (difference > 19'sd2047) begin
      return 12'sd2047;
    end else if (difference < -19'sd2048) begin
      return -12'sd2048;
    end
    return difference[11:0];
  endfunction


  assign next_clean_i = subtract(sample_i, prediction_i);
  assign next_clean_q = subtract(sample_q, prediction_q);
  assign levels = 4'((5'(bits) + 5'd1) >> 1);

  // Both axes are sliced on the square grid of ceil(b/2) bits. With k bits the decision keeps
  // the top k bits of the sample and sets the next one, so the error is the bits below, taken
  // as a signed number of 12 - k bits. At most eight bits are kept, so the lowest three bits
  // of the error are those of the sample and are not registered again.
  always_comb begin
    next_error_i = next_clean_i[11:3];
    next_error_q = next_clean_q[11:3];
    for (int k = 1; k <= 8; k++) begin
      if (levels == 4'(k)) begin
        for (int b = 11 - k; b <= 11; b++) begin
          next_error_i[b] = ~next_clean_i[11 - k];
          next_error_q[b] = ~next_clean_q[11 - k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    clean_i <= next_clean_i;
    clean_q <= next_clean_q;
    error_i_q <= next_error_i;
    error_q_q <= next_error_q;
  end

  assign error_i = {error_i_q, clean_i[2:0]};
  assign error_q = {error_q_q, clean_q[2:0]};

endmodule
