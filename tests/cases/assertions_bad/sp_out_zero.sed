# file rtl/part/ric_part.sv
# message sp_out_data is not zero while sp_out_valid is low
# The merge gate loses its clear term, so the merged word is held
s/(delay_valid_q | chain_valid_q | sp_out_clear_q)/(delay_valid_q | chain_valid_q)/
