MACRO mcs_unpack
END mcs_unpack
