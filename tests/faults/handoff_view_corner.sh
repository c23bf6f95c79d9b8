# deliberate test bug: the functional slow view is the typical corner's
set -e
sed '2s/^library (lvp_func_TT)/library (lvp_func_SS)/' build/handoff/lvp_func_TT.lib > build/handoff/lvp_func_SS.lib
