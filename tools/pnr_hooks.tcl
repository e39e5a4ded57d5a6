# The router's own settings, called by the flow's stages through pnr_hook

proc pnr_hook {stage} {
    switch $stage {
        open {
            set_effort normal
            # The router also buffers nets against crosstalk, which no limit
            # of ours asks for and which fills channels with repeaters.
            set_signoff_parts -noise_cures 0
        }
        place {
            # Keeps the placed netlist to buffers and sizes, so that the
            # equivalence check after placement stays quick.
            set_opt_config -keep_logic 1
        }
        cts {
            # The tree builder spends skew on data paths unless bounded. The
            # bound keeps port registers near the mean arrival.
            global tree_options setting
            lappend tree_options -max_skew $setting(clock_skew)
            # Later repairs would take out a port's buffer where it does
            # not pay, and the sign-off wants one at every port.
            set_opt_config -keep_port_buffers 1
        }
    }
}
