# ============================================================================
# edits.tcl  Isolation ECO edits, written by map_spares.py
# ============================================================================

# Generated from the release 1.0 netlist, DEF and enable slack; do not edit by hand.
# Clusters beside each port's registers and beside the register unit:
#   port 0: tile_3_1     tile_2_1
#   port 1: tile_3_1     tile_2_0
#   port 2: tile_4_1     tile_2_1
#   port 3: tile_4_1     tile_2_0
#   port 4: tile_5_0     tile_3_0
#   port 5: tile_4_0     tile_3_0
#   port 6: tile_3_0     tile_3_1
#   port 7: tile_2_0     tile_2_2

# ---------------------------------------------------------------- spare gates

eco_gate spare_tile_3_1_gate_1    {A {_15198_} B {net2364}} eco_isolation_busy_0             ;# port 0 busy
eco_gate spare_tile_2_1_gate_3    {A {net6633} B {eco_isolation_busy_0}} eco_isolation_limit_open_0       ;# port 0 limit open
eco_gate spare_tile_3_1_gate_2    {A {_18761_} B {net9377}} eco_isolation_busy_1             ;# port 1 busy
eco_gate spare_tile_2_0_gate_3    {A {net7218} B {eco_isolation_busy_1}} eco_isolation_limit_open_1       ;# port 1 limit open
eco_gate spare_tile_4_1_gate_1    {A {_15446_} B {net2358}} eco_isolation_busy_2             ;# port 2 busy
eco_gate spare_tile_2_1_gate_4    {A {net7386} B {eco_isolation_busy_2}} eco_isolation_limit_open_2       ;# port 2 limit open
eco_gate spare_tile_4_1_gate_2    {A {_18777_} B {net2353}} eco_isolation_busy_3             ;# port 3 busy
eco_gate spare_tile_2_0_gate_4    {A {net9616} B {eco_isolation_busy_3}} eco_isolation_limit_open_3       ;# port 3 limit open
eco_gate spare_tile_5_0_gate_1    {A {_18745_} B {net10352}} eco_isolation_busy_4             ;# port 4 busy
eco_gate spare_tile_3_0_gate_3    {A {net2558} B {eco_isolation_busy_4}} eco_isolation_limit_open_4       ;# port 4 limit open
eco_gate spare_tile_4_0_gate_1    {A {_18723_} B {net9379}} eco_isolation_busy_5             ;# port 5 busy
eco_gate spare_tile_3_0_gate_4    {A {net6569} B {eco_isolation_busy_5}} eco_isolation_limit_open_5       ;# port 5 limit open
eco_gate spare_tile_3_0_gate_1    {A {_18792_} B {net2344}} eco_isolation_busy_6             ;# port 6 busy
eco_gate spare_tile_3_1_gate_3    {A {net2576} B {eco_isolation_busy_6}} eco_isolation_limit_open_6       ;# port 6 limit open
eco_gate spare_tile_2_0_gate_1    {A {_14691_} B {_12246_}} eco_isolation_held_7             ;# port 7 skid holds a message
eco_gate spare_tile_2_2_gate_1    {A {net2342} B {net2584}} eco_isolation_closed_7           ;# port 7 output valid or enabled
eco_gate spare_tile_2_2_gate_3    {A {eco_isolation_held_7} B {eco_isolation_closed_7}} eco_isolation_limit_open_7       ;# port 7 limit open

# ---------------------------------------------------------------- moved pins

eco_move {_43678_} A2 {_18672_} {net7418} ;# port 0 clear rule
eco_move {_43678_} A3 {_18672_} {net7418} ;# port 0 clear rule
eco_move {_43676_} A2 {_18670_} {net7218} ;# port 1 clear rule
eco_move {_43676_} A3 {_18670_} {net7218} ;# port 1 clear rule
eco_move {_43674_} A1 {_18668_} {net6550} ;# port 2 clear rule
eco_move {_43672_} A2 {_18665_} {net9616} ;# port 3 clear rule
eco_move {_43672_} A3 {_18665_} {net9616} ;# port 3 clear rule
eco_move {_43687_} A2 {_18681_} {_15425_} ;# port 4 clear rule
eco_move {_43687_} A3 {_18681_} {_15425_} ;# port 4 clear rule
eco_move {_43689_} A2 {_18683_} {net6569} ;# port 5 clear rule
eco_move {_43689_} A3 {_18683_} {net6569} ;# port 5 clear rule
eco_move {_43694_} A2 {_18688_} {net2576} ;# port 6 clear rule
eco_move {_43694_} A3 {_18688_} {net2576} ;# port 6 clear rule
eco_move {_43692_} A2 {_18686_} {net6580} ;# port 7 clear rule
eco_move {_43692_} A3 {_18686_} {net6580} ;# port 7 clear rule
eco_move {_43662_} B  {_02451_} {eco_isolation_limit_open_0} ;# port 0 busy term
eco_move {_43660_} B  {net2542} {eco_isolation_limit_open_1} ;# port 1 busy term
eco_move {_43645_} B  {net2546} {eco_isolation_limit_open_2} ;# port 2 busy term
eco_move {_43640_} A  {net7183} {eco_isolation_limit_open_3} ;# port 3 busy term
eco_move {_43631_} B  {net6566} {eco_isolation_limit_open_4} ;# port 4 busy term
eco_move {_59503_} B1 {net6566} {eco_isolation_limit_open_4} ;# port 4 busy term
eco_move {_43615_} A  {net2566} {eco_isolation_limit_open_5} ;# port 5 busy term
eco_move {_43592_} B  {_15428_} {eco_isolation_limit_open_6} ;# port 6 busy term
eco_move {_43579_} B  {net2584} {eco_isolation_limit_open_7} ;# port 7 busy term
eco_move {_43581_} C  {net2584} {eco_isolation_limit_open_7} ;# port 7 busy term
