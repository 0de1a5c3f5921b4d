synth_ecp5 -top pms_top -noflatten -nowidelut
tee -o build/synth/units.txt stat -top pms_top
