name,figure,value
bleak_ssp-r8e,hold_slack_ns,0.000268
bleak_ssp-r8e,period_ns,7.142
bleak_ssp-r8e,setup_slack_ns,-0.736406
