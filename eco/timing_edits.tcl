# timing edits of the metal-only patch, on release 1.3's routed top

# flat hold at FF: these A0 registers sit on a clock leaf about 50 ps later than the L2 port's reference, and each
# data input takes a spare buffer (runs/eco-2.rst)
eco_buffer_pin {u_fill_stage.fill_data[366]$_DFF_P_} D
eco_buffer_pin {u_fill_stage.fill_data[323]$_DFF_P_} D
