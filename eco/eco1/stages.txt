# ECO 1's stages, their results and inputs, in the form of flow/stages.txt. The route starts
# from the base's final database, so the base's stamps are among its inputs.

synth      results: 1_* clock_period.txt mem.json
           inputs: design.json @rtl eco/eco1/rtl.patch eco/eco1/design.json scripts/patched_copy.sh constraints/*.sdc flow/config.mk
route      results: 5_*
           inputs: eco/eco1/eco1.tcl eco/eco1/eco1_slack.tcl flow/route_layers.tcl ${BASE_RESULTS}/stamps/*.json
finish     results: 6_*
           inputs: flow/finish.mk
