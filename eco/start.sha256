c34328dd6f49820cb120957bc3cf450ee21e2acbc616827177f226b57716b15c  6_final.def
84c26af22e72a8cfc5d3505cbba8a400d4aeb4726b3f80c7d0f6cf6a86dd3e68  6_final.odb
