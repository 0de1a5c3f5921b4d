# The host units on sram_clk are mapped to LUTs each as a module of its own.
# ABC9 maps for the least depth of the whole module and then gives back depth
# for area on every path up to that least depth; in the flattened design that
# depth is set by the expanders' core_clk logic, ten LUT levels, so the host
# engine came out up to nine levels deep where it is five when mapped alone.
# Kept apart, each unit is mapped against its own depth; the hierarchy is
# flattened after mapping, so the netlist's names are those of a flat run.
setattr -mod -set keep_hierarchy 1 host_engine mac_rx flash_spi
synth_ecp5 -top pms_top -nowidelut
setattr -mod -unset keep_hierarchy *
flatten
opt_clean
tee -o build/synth/utilisation.txt stat
write_json build/synth/pms_top.json
