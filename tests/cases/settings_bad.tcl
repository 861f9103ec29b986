# Floorplan settings with the bond pads too near the seal ring

set sealring_offset 40.0
set bondpad_size 70.0
set pad_depth 180.0
set pad_width 80.0
set pad_gap 1.0
set core_to_pads 34.0
