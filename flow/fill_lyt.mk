# streaming layers of metal fill
# The platform's .lyt names no layer for the DEF's fill, so KLayout numbers
# met1.FILL to met5.FILL itself (5/28 to 13/28). The copy maps them to the
# kit's fill layers, which the density rules count and the drc deck skips.
FILL_LYT = $(BUILD)/views/sky130hd_fill.lyt
FILL_LAYERS = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'

$(FILL_LYT): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt flow/fill_lyt.mk
	mkdir -p $(dir $@)
	sed "s|'via.pin : 68/58')|'via.pin : 68/58';$(FILL_LAYERS))|" $< > $@.tmp
	test $$(grep -c "'met5.FILL : 59/28'" $@.tmp) -eq 1
	mv $@.tmp $@

# fill rules without squares under the minimum area
FILL_RULES = $(BUILD)/views/sky130hd_fill.json

$(FILL_RULES): $(FLOW_HOME)/platforms/sky130hd/fill.json flow/fill_lyt.mk
	mkdir -p $(dir $@)
	sed 's/\[2.00, 1.00, 0.58, 0.4\]/[2.00, 1.00, 0.58]/' $< > $@.tmp
	test $$(grep -c '0.58, 0.4' $@.tmp) -eq 0
	test $$(grep -c '\[2.00, 1.00, 0.58\]' $@.tmp) -eq 4
	mv $@.tmp $@
