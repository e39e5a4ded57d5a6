# The router's own settings, called by the flow's stages through pnr_hook

proc pnr_hook {stage} {
    switch $stage {
        open {
            set_effort normal
        }
        place {
            # Keeps the placed netlist to buffers and sizes, so that the
            # equivalence check after placement stays quick.
            set_opt_config -keep_logic 1
        }
    }
}
