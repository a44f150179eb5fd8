# RELEASE 2.1 RTL
# Release 2.1 changes the unpacker only (the transmit margin, T1 in the
# design review). The change is kept as a patch on release 2.0's RTL, which
# stays as it is in rtl/, and is applied to a copy in build/eco_rtl that
# design.json names. The copy is rewritten only when its content changes.
ECO_RTL_PATCH := eco/unpacker_tx_margin.patch
ECO_RTL       := build/eco_rtl/unpacker.sv

.PHONY: eco-rtl eco-rtl-force

eco-rtl: $(ECO_RTL)

eco-rtl-force:

$(ECO_RTL): eco-rtl-force rtl/unpacker.sv $(ECO_RTL_PATCH)
	@mkdir -p $(dir $@)
	@cp rtl/unpacker.sv $@.new
	@cd $(dir $@) && patch -s --no-backup-if-mismatch -r - $(notdir $@).new < $(CURDIR)/$(ECO_RTL_PATCH) \
	  || { rm -f $(notdir $@).new; echo "eco-rtl: $(ECO_RTL_PATCH) does not apply to rtl/unpacker.sv"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-rtl: $@ from rtl/unpacker.sv and $(ECO_RTL_PATCH)"; fi
