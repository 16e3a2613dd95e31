# PHY VIEWS
PHY_LIBERTY := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,phy/sdi_phy_$(corner).lib)
PHY_VIEWS := phy/sdi_phy.lef $(PHY_LIBERTY)
PHY_BUILD := $(BUILD)/phy
PHY_PYTHON ?= $(or $(PYTHON_EXE),python3)
PHY_DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

$(PHY_VIEWS) &: phy/make_views.py
	python3 phy/make_views.py phy

phy-views: $(PHY_VIEWS)

# The views written afresh beside the committed ones, which sign-off's
# rebuilt check compares.
phy-rebuilt: phy/make_views.py
	mkdir -p $(PHY_BUILD)/views
	python3 phy/make_views.py $(PHY_BUILD)/views

# PLACEHOLDER LAYOUT
$(PHY_BUILD)/sdi_phy.gds: phy/make_layout.py phy/make_views.py
	mkdir -p $(PHY_BUILD)
	$(PHY_PYTHON) phy/make_layout.py $@

phy-gds: $(PHY_BUILD)/sdi_phy.gds

phy-drc: $(PHY_BUILD)/sdi_phy.gds
	rm -rf $(PHY_BUILD)/drc
	$(PHY_PYTHON) $(PHY_DRC_DECK) --path=$< --topcell=sdi_phy --run_dir=$(PHY_BUILD)/drc --mp=4 --density_thr=4 --antenna
	$(PHY_PYTHON) phy/drc_summary.py $(PHY_BUILD)/drc

# PIN AGREEMENT
phy-check: $(PHY_VIEWS)
	$(PHY_PYTHON) phy/check_views.py --lef phy/sdi_phy.lef --liberty $(PHY_LIBERTY) --stub rtl/sdi_phy.sv \
	  $(if $(wildcard $(PHY_BUILD)/sdi_phy.gds),--gds $(PHY_BUILD)/sdi_phy.gds)

.PHONY: phy-views phy-rebuilt phy-gds phy-drc phy-check
