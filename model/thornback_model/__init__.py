"""Bit-exact reference model of Thornback-PIMC."""
