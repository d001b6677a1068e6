# ============================================================================
# antenna.mk  Strict antenna deck on both levels' GDS
# ============================================================================

STRICT_DIR         := $(CHECKS_DIR)/antenna
STRICT_DECK        := $(STRICT_DIR)/strict.drc
KIT_DECK_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_PART_GDS    ?= $(PART_SHIP)/6_final.gds
STRICT_TOP_GDS     ?= $(TOP_SHIP)/6_final.gds
STRICT_CORE        ?= 14
STRICT_TIMEOUT     ?= 3600

.PHONY: strict-antenna strict-antenna-part strict-antenna-top

# ----------------------------------------------------------------------------
# Deck
# ----------------------------------------------------------------------------

# The kit's deck takes a gate as protected when the whole stack joins it to
# a diode. The copy counts each layer's area unless the net, as built up to
# that layer, already reaches a diode, and holds every gate to the limit
# without diode. A substitution that does not take leaves the kit's deck,
# which passes those gates, so every substituted line is looked for.
$(STRICT_DECK): $(KIT_DECK_DIR)/antenna.drc mk/antenna.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECK_DIR)'|" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" -eq 4
	grep -qF "put('has_diode', 0)" $@.new
	grep -qF '{ "d" => diode, var =>' $@.new
	grep -qF 'area(d) > 0.16 ? 0 : area(#{var}) / area' $@.new
	grep -qF "script_dir = '$(KIT_DECK_DIR)'" $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One klayout run on one core a level: about 70 s for the partition and
# 9 minutes for the top. The deck resolves a relative report path against
# the GDS's folder, so both paths are made absolute. Klayout exits with 0
# even when it fails to write the report, and the check reads the log too.
define strict_antenna
strict-antenna-$(1): $(STRICT_DECK)
	rm -f $(STRICT_DIR)/$(1).lyrdb
	timeout $(STRICT_TIMEOUT) taskset -c $(STRICT_CORE) klayout -b -r $(STRICT_DECK) \
	    -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(STRICT_DIR))/$(1).lyrdb -rd threads=1 \
	    > $(STRICT_DIR)/$(1).log 2>&1; echo "klayout exit status $$$$?" >> $(STRICT_DIR)/$(1).log
	$(PYTHON) scripts/check_strict_antenna.py -level $(1) -cell $(3) -log $(STRICT_DIR)/$(1).log \
	    $(STRICT_DIR)/$(1).lyrdb | tee $(STRICT_DIR)/$(1)_check.log; exit $$$${PIPESTATUS[0]}
endef
$(eval $(call strict_antenna,part,$(STRICT_PART_GDS),vct_part))
$(eval $(call strict_antenna,top,$(STRICT_TOP_GDS),vct))

strict-antenna:
	status=0; \
	$(MAKE) -f Makefile strict-antenna-part || status=1; \
	$(MAKE) -f Makefile strict-antenna-top || status=1; \
	exit $$status
