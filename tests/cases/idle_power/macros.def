VERSION 5.8 ;
DESIGN dunker_rm ;
COMPONENTS 19 ;
- u_pending_queue.u_lane0.u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
- u_payload_store.u_lane0.u_macro fakeregfile_64x64 + FIXED ( 0 0 ) N ;
- u_pending_queue.u_lane1.u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
- u_payload_store.u_lane1.u_macro fakeregfile_64x64 + FIXED ( 0 0 ) N ;
- u_pending_queue.u_lane2.u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
- u_payload_store.u_lane2.u_macro fakeregfile_64x64 + FIXED ( 0 0 ) N ;
- u_pending_queue.u_lane3.u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
- u_payload_store.u_lane3.u_macro fakeregfile_64x64 + FIXED ( 0 0 ) N ;
- u_pending_queue.u_lane4.u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
- u_payload_store.u_lane4.u_macro fakeregfile_64x64 + FIXED ( 0 0 ) N ;
- u_pending_queue.u_lane5.u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
- u_payload_store.u_lane5.u_macro fakeregfile_64x64 + FIXED ( 0 0 ) N ;
- u_pending_queue.u_lane6.u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
- u_payload_store.u_lane6.u_macro fakeregfile_64x64 + FIXED ( 0 0 ) N ;
- u_pending_queue.u_lane7.u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
- u_payload_store.u_lane7.u_macro fakeregfile_64x64 + FIXED ( 0 0 ) N ;
- u_pending_queue.u_lane8.u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
- u_payload_store.u_lane8.u_macro fakeregfile_64x64 + FIXED ( 0 0 ) N ;
- u_event_log.u_log.u_macro fakeram_256x64 + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
