# file rtl/part/ric_part.sv
# message delay_data_q is not zero while delay_valid_q is low
# The delay match gate loses its cycle-after term, so the word is held
s/(result_valid_q | delay_valid_q | ~rst_n_q)/(result_valid_q | ~rst_n_q)/
