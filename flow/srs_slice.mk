# SRS_SLICE FLOW
SLICE_WORK    := $(CURDIR)/build/flow_slice
SLICE_CONFIG  := $(CURDIR)/flow/srs_slice/config.mk
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/srs_slice/base
SLICE_ECO_RESULTS := $(SLICE_WORK)/results/asap7/srs_slice/eco
SLICE_VIEW_DIR := $(SLICE_WORK)/views

# The platform sets DONT_USE_CELLS itself, so the whole list goes on make's command line.
# DFFHQx4 has no scan twin and would survive the swap to SDFH.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(SLICE_DONT_USE)"

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-gds
.PHONY: slice-eco slice-eco-timing slice-check slice-figures slice-views slice-image slice-clean

slice-synth:
	$(SLICE_ORFS) synth

# SLICE_STAGE=do- runs a stage on the saved database of the one before, without remaking earlier
# stages whose sources look newer (as CHEST_STAGE does at the top); the release run uses it so that a
# run taken up again on a checkout laid anew does not start over.
SLICE_STAGE ?=
slice-floorplan:
	$(SLICE_ORFS) $(SLICE_STAGE)floorplan

slice-place:
	$(SLICE_ORFS) $(SLICE_STAGE)place

slice-cts:
	$(SLICE_ORFS) $(SLICE_STAGE)cts

slice-grt:
	$(SLICE_ORFS) $(SLICE_STAGE)grt

slice-route:
	$(SLICE_ORFS) $(if $(SLICE_STAGE),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)

slice-final:
	$(SLICE_ORFS) $(if $(SLICE_STAGE),do-finish do-gds,finish)

slice-gds: slice-final

# ECO on the routed slice, written as the eco variant. The stock targets then give its report and GDS.
slice-eco: $(SLICE_RESULTS)/6_final.odb
	ECO_SOURCE_DIR=$(SLICE_RESULTS) $(SLICE_ORFS) --no-print-directory FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(SLICE_ORFS) --no-print-directory FLOW_VARIANT=eco do-6_report
	cp $(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_ECO_RESULTS)/6_eco_route.odb
	cp $(SLICE_ECO_RESULTS)/6_final.spef $(SLICE_ECO_RESULTS)/6_eco_route.spef
	$(MAKE) --no-print-directory slice-eco-timing

# The ECO's timing round on the ECO's routed and extracted result, kept apart from 6_final so that the
# round can run again, then its report and GDS.
slice-eco-timing: $(SLICE_ECO_RESULTS)/6_eco_route.odb
	$(SLICE_ORFS) --no-print-directory FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing
	$(SLICE_ORFS) --no-print-directory FLOW_VARIANT=eco do-6_report do-gds

slice-check:
	CHECK_DB=$(SLICE_RESULTS)/3_place.odb CHECK_CONFIG=$(SLICE_CONFIG) \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# Slack, tree and cell figures of one stage's database, one corner a session.
FIGURES_STAGE ?= 6_final
FIGURES_VARIANT ?= eco
FIGURES_RESULTS = $(SLICE_WORK)/results/asap7/srs_slice/$(FIGURES_VARIANT)
slice-figures:
	for corner in slow fast; do \
	  FIGURES_CORNER=$$corner FIGURES_DB=$(FIGURES_RESULTS)/$(FIGURES_STAGE).odb \
	  FIGURES_SPEF=$(FIGURES_RESULTS)/$(FIGURES_STAGE).spef \
	  $(SLICE_ORFS) --no-print-directory FLOW_VARIANT=$(FIGURES_VARIANT) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_figures.tcl \
	    RUN_LOG_NAME_STEM=figures_$(FIGURES_STAGE)_$$corner || exit 1; \
	done

# One session a corner, because several corners in one session give the fast view the slow clock-to-output.
# SLICE_VIEW_STAGE below 6_final writes early views from a database without SPEF, on estimated
# parasitics, so that the top can be placed while the slice routes; the top's tree and everything
# after it take the views of the routed slice.
SLICE_VIEW_VARIANT ?= base
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_RESULTS = $(SLICE_WORK)/results/asap7/srs_slice/$(SLICE_VIEW_VARIANT)
SLICE_VIEW_SPEF = $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),$(SLICE_VIEW_RESULTS)/6_final.spef,)
slice-views: $(SLICE_VIEW_RESULTS)/$(SLICE_VIEW_STAGE).odb
	@mkdir -p $(SLICE_VIEW_DIR)
	for corner in slow fast typical; do \
	  SLICE_VIEWS=1 VIEW_CORNER=$$corner VIEW_DB=$< VIEW_SPEF=$(SLICE_VIEW_SPEF) VIEW_DIR=$(SLICE_VIEW_DIR) \
	  $(SLICE_ORFS) --no-print-directory FLOW_VARIANT=$(SLICE_VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_views.tcl \
	    RUN_LOG_NAME_STEM=views_$(SLICE_VIEW_STAGE)_$$corner || exit 1; \
	done
	echo "$(SLICE_VIEW_VARIANT) $(SLICE_VIEW_STAGE)" > $(SLICE_VIEW_DIR)/source.txt

# Palette of 32 colours keeps the committed picture small.
slice-image: $(SLICE_RESULTS)/6_final.odb
	@mkdir -p $(SLICE_WORK)/image
	IMAGE_DB=$< IMAGE_FILE=$(SLICE_WORK)/image/srs_slice.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/scripts/slice_image.tcl
	convert $(SLICE_WORK)/image/srs_slice.png -resize 50% -colors 32 doc/images/srs_slice.png

slice-clean:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/objects $(SLICE_WORK)/reports
