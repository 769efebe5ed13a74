# Spare cell settings

# One group: gates for small logic fixes and two scan flops
# LVT, so that a fix made of spares alone meets the clock.
set spare_group {INVx2 2 BUFx4 2 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AND2x2 1 OR2x2 1 SDFHx1 2}
set spare_vt L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_fanout 8
set spare_prefix spare_g

# Tiles and anchors
set spare_tile_um 45.0
set spare_control_width 16
set spare_control_min 4
