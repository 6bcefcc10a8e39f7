# Layout finishing and reports on a routed DEF, with the open tools

# Seal ring from the kit's script: $(call seal_ring,DIE_WIDTH,DIE_HEIGHT,OUTPUT). The script
# takes the ring's extent along y as its width, so the two are swapped here.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
seal_ring = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
	-r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$(2) -rd height=$(1) -rd output=$(3)

# A Python with KLayout's module, for the density fill
PYTHON_EXE ?= python3

# Timing of a routed DEF in OpenROAD, with its own extraction as at sign-off; the router's
# extraction counts about 1.5 pF more on every pad net.
OPENROAD_SESSION = openroad -exit -no_splash
