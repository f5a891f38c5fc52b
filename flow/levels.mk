# Stage and view targets of a derivative level
#
# A derivative runs the flow's stages in a folder of its own through the
# sub-make in $(2)_MAKE, and its views through $(2)_VIEWS_MAKE. Each target
# named $(1)-STAGE builds that stage of level $(1) after its design
# description $(3).

define level_targets
.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-global $(1)-place $(1)-cts $(1)-groute $(1)-route $(1)-equivalence \
	$(1)-check-floorplan $(1)-check-floorplan-fails $(1)-check-floorplan-supply-fails
$(1): $(3)
	+$$($(2)_MAKE) finish
$(1)-synth: $(3)
	+$$($(2)_MAKE) synth
$(1)-floorplan: $(3)
	+$$($(2)_MAKE) floorplan
$(1)-global: $(3)
	+$$($(2)_MAKE) $$($(2)_DIR)/flow/2_1_global.odb
$(1)-place: $(3)
	+$$($(2)_MAKE) place
$(1)-cts: $(3)
	+$$($(2)_MAKE) cts
$(1)-groute: $(3)
	+$$($(2)_MAKE) groute
$(1)-route: $(3)
	+$$($(2)_MAKE) route
$(1)-equivalence: $(3)
	+$$($(2)_MAKE) equivalence
$(1)-check-floorplan: $(3)
	+$$($(2)_MAKE) check-floorplan
$(1)-check-floorplan-fails: $(3)
	+$$($(2)_MAKE) check-floorplan-fails
$(1)-check-floorplan-supply-fails: $(3)
	+$$($(2)_MAKE) check-floorplan-supply-fails

.PHONY: $(1)-views $(1)-update-views $(1)-check-views $(1)-check-views-fails
$(1)-views: $(1)
	+$$($(2)_VIEWS_MAKE) views
$(1)-update-views: $(1)
	+$$($(2)_VIEWS_MAKE) update-views
$(1)-check-views: $(1)-views
	+$$($(2)_VIEWS_MAKE) check-views CHECKS_DIR=$$($(2)_DIR)/checks
$(1)-check-views-fails: $(1)-views
	+$$($(2)_VIEWS_MAKE) check-views-fails CHECKS_DIR=$$($(2)_DIR)/checks
endef
