# Bit-exact model of the correlator and block estimators
