# ==========================================================================
# bonito48_base.toml
# Sign-off settings of the derivative's base revision
# ==========================================================================
