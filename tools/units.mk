# ============================================================================
# units.mk : synthesis of the top by unit
# ============================================================================

# $(call synthesize_units,OUT_DIR): tools/synth_units.tcl takes the inputs of
# synthesize and SYNTH_UNITS, SYNTH_FLAT and SYNTH_REPORT. It stands apart
# from tools.mk, whose content the synthesis stamps of both levels follow.
synthesize_units = $(SYNTH_TOOL) --run-record $(1)/units.run.json tools/synth_units.tcl \
                       > $(1)/units.log 2>&1
