# file rtl/part/ric_part.sv
# message result_data_q is not zero while result_valid_q is low
# The edge after a result loads the held tone word instead of zero
s/if (!rst_n_q || !valid_pipe\[10\]) begin/if (!rst_n_q) begin/
