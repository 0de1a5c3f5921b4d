synth_ecp5 -top pms_top -nowidelut
tee -o build/synth/utilisation.txt stat
write_json build/synth/pms_top.json
