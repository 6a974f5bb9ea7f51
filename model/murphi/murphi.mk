# PROTOCOL MODELS
MURPHI_OUT := $(BUILD)/murphi
MURPHI_RUMUR := rumur --threads 1 --pack-state off --deadlock-detection stuck
MURPHI_CC := cc -O2 -mcx16
MURPHI_RUNS := messages swap swap_3lanes

.PHONY: model murphi
model: murphi
murphi: $(MURPHI_RUNS:%=$(MURPHI_OUT)/%.ok)

$(MURPHI_OUT)/%.m: model/murphi/%.m
	mkdir -p $(@D)
	cp $< $@

# Three lanes on three slots, so that every swap meets another lane.
$(MURPHI_OUT)/swap_3lanes.m: model/murphi/swap.m
	mkdir -p $(@D)
	sed -e 's/^  NUM_LANES     : 2;/  NUM_LANES     : 3;/' -e 's/^  LANE_CHOICES  : 4;/  LANE_CHOICES  : 8;/' $< > $@
	grep -q '^  NUM_LANES     : 3;' $@
	grep -q '^  LANE_CHOICES  : 8;' $@

$(MURPHI_OUT)/%.c: $(MURPHI_OUT)/%.m
	$(MURPHI_RUMUR) -o $@ $<

$(MURPHI_OUT)/%.bin: $(MURPHI_OUT)/%.c
	$(MURPHI_CC) -o $@ $< -lpthread

# A run past five minutes counts as a failure.
$(MURPHI_OUT)/%.ok: $(MURPHI_OUT)/%.bin
	rm -f $@
	timeout 300 $< > $(MURPHI_OUT)/$*.log 2>&1 || { grep -v 'states explored' $(MURPHI_OUT)/$*.log | tail -40; exit 1; }
	grep -q 'No error found' $(MURPHI_OUT)/$*.log
	grep ' states, ' $(MURPHI_OUT)/$*.log | sed 's/^[[:space:]]*/$*: /' | tee $@
