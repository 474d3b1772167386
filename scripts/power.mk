# ipm power report

.PHONY: power-report

# power of every run and corner by class and unit
# make power-ratio simulates the bench runs, and every corner reuses their SAIF files.
power-report: power-ratio
	$(OWN_SETTINGS) POWER_ACTIVITY=$(OWN_BUILD)/power POWER_REPORT_WORK=$(OWN_BUILD)/power_report \
	  bash scripts/power_report.sh
