# file rtl/part/ric_part_update.sv
# message coefficient ring output differs from its shift register model
# The coefficient ring reads the slot written last instead of the one due
s/{32{coef_pointer_q\[slot\]}}/{32{coef_pointer_q[(slot + 1) % COEF_SLOTS]}}/
