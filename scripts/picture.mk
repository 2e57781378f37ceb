# Layout picture by unit

PICTURE ?= doc/layout_units.png
PICTURE_RUN ?=

.PHONY: picture
picture: $(PICTURE)

# Dump the routed instances, then draw them
$(PICTURE): $(FLOW_BUILD)/6_final.odb scripts/unit_picture.tcl scripts/unit_picture.py
	$(OPENROAD) scripts/unit_picture.tcl
	klayout -zz -r scripts/unit_picture.py -rd dump=$(FLOW_BUILD)/reports/unit_picture.txt \
	  -rd out=$@ -rd run="$(PICTURE_RUN)"
