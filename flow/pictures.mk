# ===========================================================================
# pictures.mk : pictures of the final layout
# ===========================================================================

PICTURE_DIR     ?= $(LAYOUT_DIR)/pictures
PICTURE_THREADS ?= 3
FINAL_DEF       ?= $(LAYOUT_DIR)/$(DESIGN_NAME).def
CTS_DEF         ?= $(LAYOUT_DIR)/5_cts.def
TRUNK_LIST      ?= $(LAYOUT_DIR)/clock_trunks.txt
OPENROAD        ?= openroad
KLAYOUT         ?= klayout

PICTURE_ENV = $(LAYOUT_ENV) PICTURE_DIR=$(PICTURE_DIR) PICTURE_DEF=$(FINAL_DEF) \
              PICTURE_CTS_DEF=$(CTS_DEF) PICTURE_TRUNKS=$(TRUNK_LIST) \
              PICTURE_THREADS=$(PICTURE_THREADS) QT_QPA_PLATFORM=offscreen

# name, script, options: runs OpenROAD on the script, logs and times it.
# The display controls, heat maps, focused nets and labels work only with
# -gui, whose window is drawn off screen.
define picture_openroad
	$(PICTURE_ENV) /usr/bin/time -f "$(1): %e s, %M kB" -o $(PICTURE_DIR)/$(1).time \
	  $(OPENROAD) -no_init $(3) -exit $(2) > $(PICTURE_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(PICTURE_DIR)/$(1).log; exit 1; }
	cat $(PICTURE_DIR)/$(1).time
endef

# name: draws name.boxes into name.png, with the legend in name.txt
define picture_draw
	/usr/bin/time -f "$(1) drawing: %e s, %M kB" -o $(PICTURE_DIR)/$(1).draw.time \
	  $(KLAYOUT) -zz -r scripts/picture_draw.py -rd boxes=$(PICTURE_DIR)/$(1).boxes \
	  -rd png=$(PICTURE_DIR)/$(1).png -rd legend=$(PICTURE_DIR)/$(1).txt \
	  >> $(PICTURE_DIR)/$(1).log 2>&1 || { tail -n 20 $(PICTURE_DIR)/$(1).log; exit 1; }
	cat $(PICTURE_DIR)/$(1).draw.time
endef

# ---------------------------------------------------------------------------
# Keys
# ---------------------------------------------------------------------------

# The layouts are hashed when make reads this file, as in rules.mk.
PICTURE_UNITS_KEY      := $(call stage_key,scripts/picture_units.tcl scripts/cell_units.tcl \
                            scripts/picture_draw.py $(FINAL_DEF),$(KLAYOUT_VERSION))
PICTURE_CONGESTION_KEY := $(call stage_key,scripts/picture_congestion.tcl scripts/picture_draw.py \
                            $(CTS_DEF) $(FUNC_SDC) /opt/signoff/sdc.tcl, \
                            $(PICTURE_THREADS) $(KLAYOUT_VERSION))
PICTURE_TRUNKS_KEY     := $(call stage_key,scripts/picture_trunks.tcl $(FINAL_DEF) \
                            $(TRUNK_LIST),)
PICTURE_SPARES_KEY     := $(call stage_key,scripts/picture_spares.tcl scripts/cell_units.tcl \
                            flow/spares_scheme.tcl scripts/picture_draw.py $(FINAL_DEF), \
                            $(KLAYOUT_VERSION))

PICTURE_UNITS_STAMP      := $(PICTURE_DIR)/key.units.$(PICTURE_UNITS_KEY)
PICTURE_CONGESTION_STAMP := $(PICTURE_DIR)/key.congestion.$(PICTURE_CONGESTION_KEY)
PICTURE_TRUNKS_STAMP     := $(PICTURE_DIR)/key.trunks.$(PICTURE_TRUNKS_KEY)
PICTURE_SPARES_STAMP     := $(PICTURE_DIR)/key.spares.$(PICTURE_SPARES_KEY)

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# OpenROAD lists the boxes, cells by unit or gcells by routing usage, and
# KLayout draws them, since the highlight groups hold eight colours and the
# heat map comes out as noise of over 1 MB.
$(PICTURE_UNITS_STAMP):
	mkdir -p $(PICTURE_DIR)
	rm -f $(PICTURE_DIR)/key.units.*
	$(call picture_openroad,units,scripts/picture_units.tcl,)
	$(call picture_draw,units)
	touch $(PICTURE_DIR)/key.units.$(PICTURE_UNITS_KEY)

# Congestion of OpenROAD's global route of the placement after the tree,
# about four minutes on three threads
$(PICTURE_CONGESTION_STAMP):
	mkdir -p $(PICTURE_DIR)
	rm -f $(PICTURE_DIR)/key.congestion.*
	$(call picture_openroad,congestion,scripts/picture_congestion.tcl,-gui)
	sed -n '/Final congestion report/,/^Total/p' $(PICTURE_DIR)/congestion.log
	$(call picture_draw,congestion)
	touch $(PICTURE_DIR)/key.congestion.$(PICTURE_CONGESTION_KEY)

$(PICTURE_TRUNKS_STAMP):
	mkdir -p $(PICTURE_DIR)
	rm -f $(PICTURE_DIR)/key.trunks.*
	$(call picture_openroad,trunks,scripts/picture_trunks.tcl,-gui)
	touch $(PICTURE_DIR)/key.trunks.$(PICTURE_TRUNKS_KEY)

# Spare groups, each grown to a visible box, over the cells by unit
$(PICTURE_SPARES_STAMP):
	mkdir -p $(PICTURE_DIR)
	rm -f $(PICTURE_DIR)/key.spares.*
	$(call picture_openroad,spares,scripts/picture_spares.tcl,)
	$(call picture_draw,spares)
	touch $(PICTURE_DIR)/key.spares.$(PICTURE_SPARES_KEY)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: pictures picture-units picture-congestion picture-trunks picture-spares
picture-units:      $(PICTURE_UNITS_STAMP)
picture-congestion: $(PICTURE_CONGESTION_STAMP)
picture-trunks:     $(PICTURE_TRUNKS_STAMP)
picture-spares:     $(PICTURE_SPARES_STAMP)
pictures:           picture-units picture-congestion picture-trunks picture-spares
