# Layout pictures for the documents

PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

.PHONY: pictures

# Draw the placed top and partition, then cut the colours down to keep the files small
pictures: $(BUILD)/belukha_fce/place.def $(BUILD)/port_partition/place.def
	@mkdir -p doc/images $(BUILD)/pictures
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(BUILD)/port_partition/port_partition.lef" \
	  PICTURE_DEF=$(BUILD)/belukha_fce/place.def PICTURE_PNG=$(BUILD)/pictures/belukha_fce.png PICTURE_WIDTH=800 \
	  openroad -no_init scripts/layout_picture.tcl > $(BUILD)/pictures/belukha_fce.log 2>&1
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_DEF=$(BUILD)/port_partition/place.def PICTURE_PNG=$(BUILD)/pictures/port_partition.png PICTURE_WIDTH=800 \
	  openroad -no_init scripts/layout_picture.tcl > $(BUILD)/pictures/port_partition.log 2>&1
	@convert $(BUILD)/pictures/belukha_fce.png -colors 64 PNG8:doc/images/belukha_fce_placed.png
	@convert $(BUILD)/pictures/port_partition.png -resize 400x -colors 64 PNG8:doc/images/port_partition_placed.png
	@echo "pictures: doc/images/belukha_fce_placed.png doc/images/port_partition_placed.png"

.PHONY: picture-grid

# Draw the top's supply grid, TopMetal1 and TopMetal2 alone, over the die and at the north taps
picture-grid: $(BUILD)/belukha_fce/power.def $(BUILD)/port_partition/port_partition.lef
	@mkdir -p doc/images $(BUILD)/pictures
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(BUILD)/port_partition/port_partition.lef" \
	  PICTURE_DEF=$(BUILD)/belukha_fce/power.def PICTURE_PNG=$(BUILD)/pictures/belukha_fce_grid.png PICTURE_WIDTH=1200 \
	  openroad -no_init scripts/grid_picture.tcl > $(BUILD)/pictures/belukha_fce_grid.log 2>&1
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(BUILD)/port_partition/port_partition.lef" \
	  PICTURE_DEF=$(BUILD)/belukha_fce/power.def PICTURE_PNG=$(BUILD)/pictures/belukha_fce_grid_north.png \
	  PICTURE_WIDTH=600 PICTURE_AREA="1000 1480 1170 1585.08" \
	  openroad -no_init scripts/grid_picture.tcl > $(BUILD)/pictures/belukha_fce_grid_north.log 2>&1
	@convert $(BUILD)/pictures/belukha_fce_grid.png -colors 32 PNG8:doc/images/belukha_fce_grid.png
	@convert $(BUILD)/pictures/belukha_fce_grid_north.png -colors 16 PNG8:doc/images/belukha_fce_grid_north.png
	@echo "pictures: doc/images/belukha_fce_grid.png doc/images/belukha_fce_grid_north.png"
