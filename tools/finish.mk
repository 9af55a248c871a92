# FINISH AND VIEWS
# The finishing stage and the hand-off views run in the layout tool without the stage hook, since they
# neither place nor route. finish.tcl checks the fill and the supplies itself, and sign-off judges the
# result.
FINISH_LAYOUT := laypnr -no_splash -exit
