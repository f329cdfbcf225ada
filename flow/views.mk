# HAND-OFF VIEWS
# GDS, netlist, SPEF, LEF, a Liberty timing view for each corner and the functional SDC, all from
# the final database.

VIEWS_DIR ?= build/views

$(VIEWS_DIR)/kochia_spl_slow.lib: $(PNR_DIR)/5_final.odb $(call PNR_STAMP,flow/views.tcl)
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -log $(PNR_DIR)/logs/6_views_slow.log flow/views.tcl

$(VIEWS_DIR)/kochia_spl_fast.lib: $(PNR_DIR)/5_final.odb $(call PNR_STAMP,flow/views.tcl)
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=fast VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -log $(PNR_DIR)/logs/6_views_fast.log flow/views.tcl

.PHONY: views
views: $(VIEWS_DIR)/kochia_spl_slow.lib $(VIEWS_DIR)/kochia_spl_fast.lib $(PNR_DIR)/5_final.gds
	cp $(PNR_DIR)/5_final.gds $(VIEWS_DIR)/kochia_spl.gds
	cp $(PNR_DIR)/5_final.v $(VIEWS_DIR)/kochia_spl.v
	cp $(PNR_DIR)/5_final.spef $(VIEWS_DIR)/kochia_spl.spef
	ls -l $(VIEWS_DIR)
