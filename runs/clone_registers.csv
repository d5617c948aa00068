register,fanout,clones,slack_before_ps,slack_after_ps
