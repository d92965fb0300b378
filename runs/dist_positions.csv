dist_positions,test,event_interval_cycles,event_latency_cycles,result
3,workload,396,928,PASS
3,clustered,none,none,PASS
4,workload,396,928,PASS
4,clustered,none,none,PASS
5,workload,396,928,PASS
5,clustered,none,none,PASS
6,workload,396,928,PASS
6,clustered,none,none,PASS
7,workload,396,928,PASS
7,clustered,none,none,PASS
8,workload,396,928,PASS
8,clustered,none,none,PASS
9,workload,396,928,PASS
9,clustered,none,none,PASS
