# ----------------------------------------------------------------------------
# eco_route.mk
# Route of a metal-only ECO with all other wires held
# ----------------------------------------------------------------------------

# The ECO script writes 6_eco_patched.def, the start layout with its edits,
# and 6_eco_changed.txt, which names each net whose pins changed, one a line.
# Every other net is held as a special net in a scratch design, the changed
# nets are routed there on M2 to M4, and their wires are spliced back into the
# patched DEF as 6_final.def. The comparison with the start layout fails on
# any difference beyond the changed nets' wires and vias on ECO_LAYERS.
ECO_LAYERS := M1,M2,M3,M4,V1,V2,V3

# $(1) build folder, $(2) final DEF of the start layout
define eco_route
$(1)/6_eco_held.stamp: $(1)/6_eco_patched.def $(1)/6_eco_changed.txt FORCE
	$$(call stamp,hold,$(1)/6_eco_patched.def $(1)/6_eco_changed.txt flow/eco_route.py)

$(1)/6_eco_held.def: $(1)/6_eco_held.stamp
	python3 flow/eco_route.py hold --def $(1)/6_eco_patched.def --changed $(1)/6_eco_changed.txt --out $$@ \
	  > $(1)/6_eco_held.log 2>&1 || { tail -n 20 $(1)/6_eco_held.log; exit 1; }
	@tail -n 3 $(1)/6_eco_held.log

$(1)/6_eco_routed.stamp: $(1)/6_eco_held.def FORCE
	$$(call stamp,$$(PNR_VERSION),$(1)/6_eco_held.def flow/eco_route.tcl flow/libraries.tcl)

$(1)/6_eco_routed.def: $(1)/6_eco_routed.stamp
	ECO_HELD_DEF=$(1)/6_eco_held.def ECO_ROUTED_DEF=$$@ $$(call run_layout,flow/eco_route.tcl) \
	  > $(1)/6_eco_routed.log 2>&1 || { tail -n 20 $(1)/6_eco_routed.log; exit 1; }
	@grep '^eco_route:' $(1)/6_eco_routed.log

$(1)/6_final.def: $(1)/6_eco_routed.def $(1)/6_eco_held.stamp
	python3 flow/eco_route.py splice --patched $(1)/6_eco_patched.def --routed $(1)/6_eco_routed.def \
	  --changed $(1)/6_eco_changed.txt --out $$@ > $(1)/6_eco_splice.log 2>&1 \
	  || { tail -n 20 $(1)/6_eco_splice.log; exit 1; }
	@tail -n 1 $(1)/6_eco_splice.log

$(1)/6_eco_compare.stamp: $(1)/6_final.def $(2) FORCE
	$$(call stamp,compare,$(1)/6_final.def $(2) $(1)/6_eco_changed.txt flow/eco_compare.py flow/eco_route.py flow/eco_route.mk)

$(1)/6_eco_compare.log: $(1)/6_eco_compare.stamp
	python3 flow/eco_compare.py --start $(2) --final $(1)/6_final.def --changed $(1)/6_eco_changed.txt \
	  --layers $(ECO_LAYERS) > $$@ 2>&1 || { tail -n 30 $$@; exit 1; }
	@tail -n 1 $$@
endef
