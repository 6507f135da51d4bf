# Flow settings of the 1 GHz grade, read over flow/settings.tcl

# Clock tree. An LVT buffer at each SRAM clock pin trims the SRAMs' lead on the registers, which
# the SLVT buffer of the 900 MHz grade left at 40 ps, over the skew limit with the SRAM pins.
set macro_buffer_cell BUFx4_ASAP7_75t_L

# Setup repair again at global route, ahead of the hold repair
set groute_setup_margin 10

# The host's unnamed gates go into the host region already in global placement. Moved in after
# it, they left this grade's placement with unclosed routing at slice 2's south spine.
set host_gates region
