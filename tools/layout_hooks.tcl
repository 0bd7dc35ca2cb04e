# ==========================================================================
# layout_hooks.tcl  laypnr settings beyond OpenROAD's, for every stage
# ==========================================================================

# No limit asks for cures of crosstalk, and on resets and SRAM inputs they
# cost thousands of buffers.
set_signoff_parts -noise_cures 0

# The signal ports meet their pads by pin shapes alone, which the extractor
# takes for opens and would not keep.
set ::extract_options {-allow_connection_faults}
