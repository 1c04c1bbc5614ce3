# Floorplan picture

PLAN_SCRIPT = $(PROJECT_ROOT)/flow/plan_picture.py
PLAN_DEF = $(RESULTS)/6_final.def
PLAN_PICTURE = $(VARIANT_DIR)/allier_ecm_plan.png

# Redraw on every call. The final DEF is not a prerequisite because its rule would run the layout flow.
.PHONY: plan-picture
plan-picture:
	@test -s $(PLAN_DEF) || { echo "plan: FAIL no final DEF at $(PLAN_DEF), run the finish stage first"; exit 1; }
	@echo "plan: drawing $(PLAN_PICTURE) from $(PLAN_DEF)"
	@rm -f $(PLAN_PICTURE)
	@QT_QPA_PLATFORM=offscreen klayout -zz -r $(PLAN_SCRIPT) -rd def_file=$(PLAN_DEF) -rd lefs="$(CELL_LEFS)" \
		-rd picture=$(PLAN_PICTURE) || { rm -f $(PLAN_PICTURE); echo "plan: FAIL picture script"; exit 1; }
	@test -s $(PLAN_PICTURE) || { echo "plan: FAIL no picture at $(PLAN_PICTURE)"; exit 1; }
