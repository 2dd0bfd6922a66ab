# routed layout pictures, drawn from the hand-off GDS files
PICTURE_SCRIPT := flow/common/layout_picture.py
PICTURE_THREADS ?= 4
PICTURE_TOP_GDS ?= $(TOP_BUILD)/final/$(TOP).gds
PICTURE_UNPACK_GDS ?= $(UNPACK_VIEWS)/$(UNPACK).gds
PICTURE_LOGS ?= build/pictures/logs

PICTURES := doc/images/$(TOP_LEVEL)_routed.png doc/images/$(TOP_LEVEL)_small.png doc/images/$(UNPACK_LEVEL)_routed.png \
    doc/images/$(UNPACK_LEVEL)_spares.png doc/images/$(TOP_LEVEL)_spares.png

# routed cells with the spare groups in red and the revision ties in blue, drawn from the final DEF files
SPARE_PICTURE_SCRIPT := flow/common/spare_picture.py
SPARE_PICTURE = @mkdir -p $(@D) $(PICTURE_LOGS); \
    klayout -zz -r $(SPARE_PICTURE_SCRIPT) -rd deff=$(1) -rd out=$@ -rd width=$(2) $(3) \
    > $(PICTURE_LOGS)/$(basename $(@F)).log 2>&1 || (tail -5 $(PICTURE_LOGS)/$(basename $(@F)).log; false)

# the top is drawn with the partition at hand, for a top GDS that only references it
PICTURE = @mkdir -p $(@D) $(PICTURE_LOGS); \
    THREADS=$(PICTURE_THREADS) klayout -zz -r $(PICTURE_SCRIPT) -rd gds=$(1) -rd partition=$(PICTURE_UNPACK_GDS) \
    -rd out=$@ -rd width=$(2) > $(PICTURE_LOGS)/$(basename $(@F)).log 2>&1 \
    || (tail -5 $(PICTURE_LOGS)/$(basename $(@F)).log; false)

.PHONY: pictures
pictures: $(PICTURES)

doc/images/$(TOP_LEVEL)_routed.png: $(PICTURE_TOP_GDS) $(PICTURE_UNPACK_GDS) $(PICTURE_SCRIPT)
	$(call PICTURE,$(PICTURE_TOP_GDS),1600)

doc/images/$(TOP_LEVEL)_small.png: $(PICTURE_TOP_GDS) $(PICTURE_UNPACK_GDS) $(PICTURE_SCRIPT)
	$(call PICTURE,$(PICTURE_TOP_GDS),800)

doc/images/$(UNPACK_LEVEL)_routed.png: $(PICTURE_UNPACK_GDS) $(PICTURE_SCRIPT)
	$(call PICTURE,$(PICTURE_UNPACK_GDS),900)

doc/images/$(UNPACK_LEVEL)_spares.png: $(UNPACK_VIEWS)/$(UNPACK).def $(SPARE_PICTURE_SCRIPT)
	$(call SPARE_PICTURE,$(UNPACK_VIEWS)/$(UNPACK).def,900)

# the strip and the channel above it, cut below the partitions
doc/images/$(TOP_LEVEL)_spares.png: $(TOP_BUILD)/final/$(TOP).def $(UNPACK_VIEWS)/$(UNPACK).lef $(SPARE_PICTURE_SCRIPT)
	$(call SPARE_PICTURE,$(TOP_BUILD)/final/$(TOP).def,1800,-rd lefs=$(UNPACK_VIEWS)/$(UNPACK).lef -rd height=60)
