# ipm own sign-off scripts

.PHONY: power-ratio scan-flush gated-flops

# standard-cell power at idle and in bursts against full load
# POWER_NETLIST and POWER_SPEF name another design than the latest stage in build/ipm.
power-ratio:
	bash scripts/power_ratio.sh $(POWER_NETLIST) $(POWER_SPEF)

# shift a pattern through every scan chain of the stitched netlist
scan-flush:
	bash scripts/scan_flush.sh $(SCAN_NETLIST)

# count the flops behind clock gates
gated-flops:
	GATED_NETLIST=$(or $(GATED_NETLIST),build/ipm/1_synth.v) \
	  sta -no_init -no_splash -threads 4 -exit scripts/gated_flops.tcl
