# ==========================================================================
# base.toml
# Sign-off settings of the base revision alone
# ==========================================================================
