# ECO 2 at the top: counter indices 5 to 7 are unmapped

# The register slave's choice to answer a read itself, its local decode and
# the curve engine's start read bit 7 of u_axil's read_addr through one
# buffered net (the input of _7239_) and its inverse (the output of _7239_),
# which also holds the register's own value. The gates below give the
# decode a bit 7 that reads as zero for an address of the counter range with
# index 5 to 7, so the read falls into the slave's unmapped space. Pins of
# release 1.2's layout are named by instance and pin.

# Index 5 to 7: bit 2 and bit 1 or 0, from the inverted register outputs
eco_gate index_high  aoi21 _7240_ {A1 {{u_axil/read_addr[1]$_DFFE_PP_} QN} A2 {{u_axil/read_addr[0]$_DFFE_PP_} QN} B {{u_axil/read_addr[2]$_DFFE_PP_} QN} Y index_high}

# In the counter range, bit 6 low
eco_gate counter_unmapped and2 index_high {A {_7240_ B1} B index_high Y counter_unmapped}

# Bit 7 of the decode in both polarities. The register's own hold path
# (u_axil/_0438_) keeps the true bit.
eco_gate addr7_kept_n or2  counter_unmapped {A {_7239_ A} B counter_unmapped Y addr7_kept_n}
eco_gate addr7_kept   nor2 counter_unmapped {A {_7239_ A} B counter_unmapped Y addr7_kept}
eco_move _7240_ B2 addr7_kept_n
eco_move u_mrc/_0980_ B addr7_kept_n
eco_move _7240_ A2 addr7_kept
eco_move _7240_ A3 addr7_kept
eco_move u_axil/_0450_ B addr7_kept
eco_move u_mrc/_1033_ C addr7_kept
