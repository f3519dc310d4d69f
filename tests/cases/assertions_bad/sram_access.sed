# file rtl/part/ric_part_bank.sv
# message SRAM enables break the one-access rule
# A read also raises the write enable
s/write_en_q <= access & ~read;/write_en_q <= access;/
