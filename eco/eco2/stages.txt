# ECO 2's stages, their results and inputs, in the form of flow/stages.txt. The route starts
# from ECO 1's final database, so ECO 1's stamps are among its inputs.

synth      results: 1_* clock_period.txt mem.json
           inputs: design.json @rtl eco/eco1/rtl.patch eco/eco2/rtl.patch eco/eco2/design.json scripts/patched_copy.sh constraints/*.sdc flow/config.mk
route      results: 5_*
           inputs: eco/eco2/eco2.tcl eco/eco2/used_spares.txt eco/eco1/eco1_slack.tcl flow/route_layers.tcl ${ECO1_RESULTS}/stamps/*.json
finish     results: 6_*
           inputs: flow/finish.mk
