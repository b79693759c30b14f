# HOST TOOL
HOST_DIR := $(BUILD)/host
HOST_SERVER := $(HOST_DIR)/mgmt_server

.PHONY: host-server host-test host-plants host-model-plants host-rtl host-rtl-plant

$(HOST_DIR)/%.o: refmodel/%.cpp refmodel/mgmt_model.h refmodel/refmodel.h
	@mkdir -p $(@D)
	g++ $(REFMODEL_CXXFLAGS) -c $< -o $@

$(HOST_SERVER): refmodel/server/mgmt_server.cpp $(HOST_DIR)/mgmt_model.o $(HOST_DIR)/refmodel.o
	g++ $(REFMODEL_CXXFLAGS) -Irefmodel $^ -o $@

host-server: $(HOST_SERVER)

host-test: $(HOST_SERVER)
	MASSICOT_SERVER=$(abspath $(HOST_SERVER)) python3 tests/host/run.py

# Each planted fault goes into a copy of the tool; the target fails if the tests miss one.
host-plants: $(HOST_SERVER)
	MASSICOT_SERVER=$(abspath $(HOST_SERVER)) python3 tests/host/plant.py --build $(HOST_DIR)/plants

# Planted faults of the protocol model and the server, caught by the model's test or the host tests.
host-model-plants: $(HOST_SERVER)
	python3 refmodel/server/plant.py --build $(HOST_DIR)/model-plants

# The tool through the RTL top level on the management pins; outside CI.
host-rtl: tb-build
	python3 tests/host/rtl_run.py --sim $(TB_SIM) --build $(HOST_DIR)/rtl

# The boot check told to expect another image must fail the run.
host-rtl-plant: tb-build
	python3 tests/host/rtl_run.py --sim $(TB_SIM) --build $(HOST_DIR)/rtl-plant --plant wrong_image
