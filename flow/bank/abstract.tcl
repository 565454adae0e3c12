source flow/bank/setup.tcl
read_db $build/$::env(BANK_VIEW_SOURCE).odb

# The slice places the bank from this view, so every layer that the bank
# uses is blocked over its whole area, pins and supply straps aside.
write_abstract_lef -bloat_occupied_layers $build/sbuf_bank.lef
