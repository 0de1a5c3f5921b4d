synth_ecp5 -top pms_top -noflatten
tee -o build/synth/utilisation.txt stat -top pms_top

flatten
opt_clean
tee -a build/synth/utilisation.txt stat
write_json build/synth/pms_top.json
