# file rtl/part/ric_part_update.sv
# message reference ring output differs from its shift register model
# The reference ring reads the slot written last instead of the one due
s/{24{ref_pointer_q\[slot\]}}/{24{ref_pointer_q[(slot + 1) % REF_SLOTS]}}/
