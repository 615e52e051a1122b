# Floorplan picture of the chip: make chip-image [CHIP_IMAGE_DB=database.odb] [CHIP_IMAGE_SIZE=800]
# Read after flow/flow.mk, whose folders, stage stamps and LEFs it uses.

# The final database by default, which follows the final stage's stamp; a
# database named on the command line is taken as it stands.
ifeq ($(origin CHIP_IMAGE_DB),undefined)
CHIP_IMAGE_DB = $(CHIP_DIR)/6_final.odb
CHIP_IMAGE_DEPS = $(STAMPS)/final-$(FINAL_HASH)
endif
CHIP_IMAGE_SIZE ?= 800
CHIP_IMAGE_PNG ?= $(CHIP_DIR)/chip_image.png
CHIP_IMAGE_DEF = $(CHIP_DIR)/chip_image.def

.PHONY: chip-image

# The DEF is only a carrier for the placement, so it is removed afterwards
chip-image: $(CHIP_IMAGE_DEPS)
	echo 'read_db $(abspath $(CHIP_IMAGE_DB)); write_def $(CHIP_IMAGE_DEF)' > $(CHIP_DIR)/chip_image.tcl
	$(OPENROAD) -no_splash -exit -threads 1 $(CHIP_DIR)/chip_image.tcl > $(CHIP_DIR)/chip_image.log 2>&1 \
	  || { tail -20 $(CHIP_DIR)/chip_image.log; exit 1; }
	klayout -b -r flow/chip_image.py -rd def_file=$(CHIP_IMAGE_DEF) -rd lefs="$(LAYOUT_LEFS)" \
	  -rd env=$(CHIP_DIR)/floorplan.env -rd png=$(CHIP_IMAGE_PNG) -rd size=$(CHIP_IMAGE_SIZE) 2>&1 \
	  | grep -v '^Warning: No mapping for layer'; test $${PIPESTATUS[0]} -eq 0
	rm -f $(CHIP_IMAGE_DEF)
