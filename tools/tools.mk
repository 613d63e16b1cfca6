# how each step's tool is run; nothing outside tools/ names them

SYNTH_THREADS := 4
PNR_THREADS := 8

# synthesis: $(SYNTH) design=JSON sdc=SDC out=DIR macros=NAMES
SYNTH = gatesyn tools/synth.tcl threads=$(SYNTH_THREADS)

# place and route: $(PNR) SCRIPT, with the stage's variables in the environment
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit

# pictures of a DEF: $(VIEW) SCRIPT, or $(PICTURE) DEF PNG WIDTH UNIT=COLOUR.. LEF..
VIEW = QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_splash -exit
PICTURE = python3 flow/common/picture.py

# layout checks of the project: $(CHECK) SCRIPT, with the inputs in the environment
CHECK = openroad -threads 1 -no_splash -no_init -exit

# simulation: $(SIM) -f FILES.f --top TB --seed N
SIM = poppy sim

# gate-level simulation under the kit's cell models: $(GATE_SIM) FILES.f TOP WORKDIR
GATE_SIM = tools/scan_sim.sh

# equivalence: $(EQUIV) JOB.yaml
EQUIV = eqcheck --config

# sign-off checks: $(SIGNOFF) run CONFIG ..
SIGNOFF = signoff
